import copy
import pathlib
import random
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import vmm_model as vm  # noqa: E402


def modulus_for(k, rng):
    bits = vm.LIMB_BITS * k - vm.LIMB_BITS - 3
    n = rng.randrange(1 << (bits - 1), 1 << bits) | 1
    m, limbs = vm.premultiplied_modulus(n)
    assert limbs == k
    return n, m


def multiply(vmm, context, a, b, m, k):
    vm.load_operands(vmm, context, a, b, m)
    vm.run_multiplication(vmm, context, k)
    return vm.read_value(vmm, context, vm.AREA_R, k)


def state(vmm):
    snapshot = {name: copy.deepcopy(value) for name, value in vars(vmm).items() if name != "timing"}
    snapshot["operands"] = list(vmm.operands)
    return snapshot


# pure arithmetic

def test_montgomery_definition():
    rng = random.Random(1)
    for k in (2, 9, 41, 80):
        n, m = modulus_for(k, rng)
        a, b = vm.random_operands(m, rng)
        t = vm.montgomery(a, b, m, k)
        radix = 1 << (vm.LIMB_BITS * k)
        assert t < 2 * m
        assert (t * radix - a * b) % n == 0
        assert m % (1 << vm.LIMB_BITS) == (1 << vm.LIMB_BITS) - 1


def test_premultiplied_modulus_spare_bits():
    for n in (3, (1 << 49) + 1, (1 << 2047) | 1, (1 << 4096) - 1):
        m, k = vm.premultiplied_modulus(n)
        assert 1 << (vm.LIMB_BITS * k) > 4 * m
        assert 1 << (vm.LIMB_BITS * (k - 1)) <= 4 * m


# multiplications through the array

@pytest.mark.parametrize("bits,k", [(2048, 41), (4096, 80)])
def test_random_full_size(bits, k):
    rng = random.Random(bits)
    for _ in range(8):
        n = rng.getrandbits(bits) | 1 << (bits - 1) | 1
        m, limbs = vm.premultiplied_modulus(n)
        assert limbs == k
        a, b = vm.random_operands(m, rng)
        assert multiply(vm.Vmm(), rng.randrange(4), a, b, m, k) == vm.montgomery(a, b, m, k)


def test_every_k():
    rng = random.Random(2)
    vmm = vm.Vmm()
    for k in range(2, 81):
        _, m = modulus_for(k, rng)
        a, b = vm.random_operands(m, rng)
        assert multiply(vmm, k % 4, a, b, m, k) == vm.montgomery(a, b, m, k), k


def test_extreme_operands():
    rng = random.Random(3)
    for k in (2, 3, 8, 9, 16, 41):
        _, m = modulus_for(k, rng)
        ones = (1 << (vm.LIMB_BITS * k)) - 1
        pattern = int("01" * (vm.LIMB_BITS * k // 2), 2)
        for a, b in ((2 * m - 1, 2 * m - 1), (0, 2 * m - 1), (1, 2), (pattern % (2 * m), ones % (2 * m))):
            assert multiply(vm.Vmm(), 0, a, b, m, k) == vm.montgomery(a, b, m, k)


def test_quotient_digits_in_storage():
    rng = random.Random(4)
    k = 41
    _, m = modulus_for(k, rng)
    a, b = vm.random_operands(m, rng)
    vmm = vm.Vmm()
    multiply(vmm, 2, a, b, m, k)
    digits = vm.limbs(vm.montgomery_quotient(a, b, m, k), k)
    base = 2 * vm.CONTEXT_WORDS
    for y in range(k):
        row, i = divmod(y, 8)
        p = 21 * i + 2 * row + 1
        assert p % 8 == (5 * i + 2 * row + 1) % 8
        assert vmm.sram[p % 8][base + vm.BQ_WORD + p // 8] == digits[y]
    for lane in range(8):
        for word in range(10):
            assert vmm.sram[lane][base + vm.A_WORD + word] == vm.limbs(a, 80)[8 * word + 7 - lane]


def test_result_rows_appear_pass_by_pass():
    rng = random.Random(5)
    k = 41
    _, m = modulus_for(k, rng)
    first = vm.random_operands(m, rng)
    second = vm.random_operands(m, rng)
    vmm = vm.Vmm()
    old = vm.limbs(multiply(vmm, 1, *first, m, k), 48)
    new = vm.limbs(vm.montgomery(*second, m, k), 48)
    vm.load_operands(vmm, 1, *second, m)

    written = set()
    for number in range(vm.pass_count(k)):
        slots = vmm.op(vm.op_mul(1, k, int(number == 0)))
        written |= {slot["row"] for slot in slots if slot["kind"] == "write" and slot["row_kind"] == "rrow"}
        for row in range(6):
            vmm.op(vm.op_read(1, vm.AREA_R, row))
            got = vmm.writeback.pop()[:k - 8 * row]
            expected = (new if row in written else old)[8 * row:8 * row + len(got)]
            assert got == expected, (number, row)
    assert written == set(range(6))


# context switches

def switched_multiplication(k, a, b, m, other, corrupt_chain=None):
    vmm = vm.Vmm()
    vmm.ring_update(0x3F)
    vm.load_operands(vmm, 0, a, b, m)
    vm.load_operands(vmm, 3, *other[:3])
    for number in range(vm.pass_count(k)):
        slots = vmm.op(vm.op_mul(0, k, int(number == 0)))
        assert (slots[0]["kind"] == "read") == bool(vm.window_reads(k, 7 + 8 * number))
        vmm.op(vm.op_save(0))
        if corrupt_chain is not None:
            vmm.op(vm.op_read(0, vm.AREA_SAVE, 4))
            row = vmm.writeback.pop()
            row[7 - corrupt_chain] = 0
            vmm.push_operand(row)
            vmm.op(vm.op_load(0, vm.AREA_SAVE, 4))
        vmm.op(vm.op_restore(3))
        vmm.op(vm.op_mul(3, other[3], int(number == 0)))
        vmm.op(vm.op_save(3))
        vmm.op(vm.op_restore(0))
    result = vm.read_value(vmm, 0, vm.AREA_R, k)
    return result, vmm


def test_context_switch_every_pass():
    rng = random.Random(6)
    for k in (16, 41, 80):
        _, m = modulus_for(k, rng)
        _, other_m = modulus_for(k, rng)
        a, b = vm.random_operands(m, rng)
        other_a, other_b = vm.random_operands(other_m, rng)
        result, vmm = switched_multiplication(k, a, b, m, (other_a, other_b, other_m, k))
        assert result == vm.montgomery(a, b, m, k)
        for number in range(vm.pass_count(k)):
            vmm.op(vm.op_mul(3, k, 0))
        assert vm.read_value(vmm, 3, vm.AREA_R, k) == vm.montgomery(other_a, other_b, other_m, k)


def test_context_switch_keeps_chain_digit():
    rng = random.Random(7)
    k = 16
    n = rng.randrange(1 << 759, 1 << 760) | 1
    m, limbs = vm.premultiplied_modulus(n)
    assert limbs == k
    a, b = 1 << 52, 1 << 364
    assert a < 2 * m and b < 2 * m
    _, other_m = modulus_for(k, rng)
    other = (*vm.random_operands(other_m, rng), other_m, k)
    expected = vm.montgomery(a, b, m, k)

    # a_1 b_7 leaves lane 6 as a chain digit at the end of the first pass
    vmm = vm.Vmm()
    vm.load_operands(vmm, 0, a, b, m)
    vmm.op(vm.op_mul(0, k, 1))
    assert vmm.lane_chain[6] == 1

    assert switched_multiplication(k, a, b, m, other)[0] == expected
    assert switched_multiplication(k, a, b, m, other, corrupt_chain=6)[0] != expected


def test_save_restore_words():
    rng = random.Random(8)
    vmm = vm.Vmm()
    vmm.ring_update(0x1F)
    rows = [[rng.getrandbits(64) for _ in range(8)] for _ in range(10)]
    for row, values in enumerate(rows):
        vmm.push_operand(values)
        vmm.op(vm.op_load(1, vm.AREA_SAVE, row))
    vmm.op(vm.op_restore(1))
    mask52 = vm.LIMB_MASK
    for lane in range(8):
        s = 7 - lane
        assert vmm.lane_sum[lane] == (rows[1][s] & mask52) << 64 | rows[0][s]
        assert vmm.lane_carry[lane] == (rows[3][s] & mask52) << 64 | rows[2][s]
        assert vmm.lane_chain[lane] == rows[4][s]
        assert vmm.quotient_rows[1][lane] == rows[6][s] & mask52
        assert vmm.result_rows[0][lane] == rows[7][s] & mask52
    assert vmm.window == rows[9][7] & 0xFF

    vmm.op(vm.op_save(2))
    vmm.ring_update(0x1F)
    for row in range(10):
        vmm.op(vm.op_read(2, vm.AREA_SAVE, row))
    saved = vmm.writeback[-10:]
    for lane in range(8):
        s = 7 - lane
        assert saved[0][s] == rows[0][s]
        assert saved[1][s] == rows[1][s] & mask52
        assert saved[4][s] == rows[4][s]
        assert saved[8][s] == rows[8][s] & mask52
    assert saved[9][7] == rows[9][7] & 0xFF


# norm

def test_norm_formula():
    rng = random.Random(9)
    near = (1 << 116) - 1
    sums = [(1 << 100) + 7, near, near - 5, 0, rng.getrandbits(116), 1 << 52, rng.getrandbits(80), near]
    carries = [0, 1, 3, near, rng.getrandbits(116), (1 << 116) - (1 << 52), 0, near]
    chains = [rng.getrandbits(64) | 1 for _ in range(8)]

    vmm = vm.Vmm()
    vmm.ring_update(0x1F)
    words = [[0] * 8 for _ in range(10)]
    for lane in range(8):
        s = 7 - lane
        words[0][s] = sums[lane] & vm.WORD_MASK
        words[1][s] = sums[lane] >> 64
        words[2][s] = carries[lane] & vm.WORD_MASK
        words[3][s] = carries[lane] >> 64
        words[4][s] = chains[lane]
    for row, values in enumerate(words):
        vmm.push_operand(values)
        vmm.op(vm.op_load(3, vm.AREA_SAVE, row))
    vmm.op(vm.op_restore(3))
    vmm.op(vm.op_norm())
    vmm.op(vm.op_save(3))
    for row in range(5):
        vmm.op(vm.op_read(3, vm.AREA_SAVE, row))
    saved = vmm.writeback[-5:]

    values = [(sums[lane] + carries[lane]) % (1 << 116) for lane in range(8)]
    resolved = vm.resolve_saved(saved)
    for lane in range(8):
        s = 7 - lane
        total = (saved[0][s] | saved[1][s] << 64) + (saved[2][s] | saved[3][s] << 64)
        expected = values[lane] % (1 << 52) + (values[lane - 1] >> 52)
        assert total % (1 << 116) == expected == resolved[lane], lane
        assert saved[4][s] == 0
    assert vmm.resolved(0) == values[0] % (1 << 52) + (values[7] >> 52)


def test_norm_during_multiplication_continues():
    rng = random.Random(10)
    k = 9
    _, m = modulus_for(k, rng)
    a, b = vm.random_operands(m, rng)
    vmm = vm.Vmm()
    vm.load_operands(vmm, 0, a, b, m)
    vmm.op(vm.op_mul(0, k, 1))
    before = vmm.resolved_values()
    vmm.op(vm.op_norm())
    assert vmm.lane_chain == [0] * 8
    assert vmm.resolved(3) == before[3] % (1 << 52) + (before[2] >> 52)
    for _ in range(vm.pass_count(k) - 1):
        vmm.op(vm.op_mul(0, k, 0))
    assert vm.read_value(vmm, 0, vm.AREA_R, k) != vm.montgomery(a, b, m, k)


# storage ops

def test_load_m_row_zero_writes_copies():
    vmm = vm.Vmm()
    for lane in range(8):
        vmm.sram[lane][64 + vm.COPY_WORD] = 0xABC
    row = [(s + 1) * 0x1111 | 0xFFF << 52 for s in range(8)]
    vmm.push_operand(row)
    vmm.op(vm.op_load(1, vm.AREA_M, 0))
    assert vmm.sram[0][64 + vm.COPY_WORD] == 0xABC
    for lane in range(1, 8):
        assert vmm.sram[lane][64 + vm.COPY_WORD] == (8 - lane + 1) * 0x1111
        assert vmm.sram[7 - lane][64 + vm.M_WORD] == (lane + 1) * 0x1111
    vmm.push_operand(row)
    vmm.op(vm.op_load(1, vm.AREA_M, 1))
    assert vmm.sram[3][64 + vm.COPY_WORD] == 6 * 0x1111


def test_load_read_areas():
    rng = random.Random(11)
    vmm = vm.Vmm()
    vmm.ring_update(0x3F)
    for area in (vm.AREA_A, vm.AREA_M, vm.AREA_SAVE):
        for row in range(10):
            values = [rng.getrandbits(64) for _ in range(8)]
            vmm.push_operand(values)
            vmm.op(vm.op_load(2, area, row))
            vmm.op(vm.op_read(2, area, row))
            mask = vm.WORD_MASK if area == vm.AREA_SAVE else vm.LIMB_MASK
            assert vmm.writeback.pop() == [value & mask for value in values]
    for row in range(10):
        values = [rng.getrandbits(64) for _ in range(8)]
        vmm.push_operand(values)
        vmm.op(vm.op_load(2, vm.AREA_B, row))
        for s in range(8):
            sram, word = vm.b_location(8 * row + s)
            assert sram == (5 * s + 2 * row) % 8
            assert vmm.sram[sram][128 + word] == values[s] & vm.LIMB_MASK
    assert not vmm.operands


def test_illegal_ops_change_nothing():
    vmm = vm.Vmm()
    vmm.push_operand(list(range(8)))
    illegal = [opcode << 28 for opcode in range(7, 16)]
    illegal += [vm.op_nop() | 1 << 26, vm.op_nop() | 1, vm.op_norm() | 2 << 26, vm.op_norm() | 1 << 16]
    illegal += [vm.op_load(0, area, 0) for area in (vm.AREA_R, vm.AREA_SAVE, 5, 9, 15)]
    illegal += [vm.op_load(0, vm.AREA_A, row) for row in (10, 15)]
    illegal += [vm.op_load(0, vm.AREA_B, 0) | bit for bit in (1 << 20, 1 << 21, 1, 1 << 15)]
    illegal += [vm.op_read(0, area, 0) for area in (vm.AREA_B, vm.AREA_SAVE, 5, 15)]
    illegal += [vm.op_read(1, vm.AREA_R, 12), vm.op_read(1, vm.AREA_R, 0) | 1 << 8]
    illegal += [vm.op_mul(0, k, 1) for k in (0, 1, 81, 127)]
    illegal += [vm.op_mul(0, 41, 1) | bit for bit in (1 << 23, 1 << 24, 1)]
    illegal += [vm.op_save(1) | 1 << 25, vm.op_restore(2) | 1 << 16, vm.op_save(0) | 1 << 3]
    before = state(vmm)
    for packet in illegal:
        assert vmm.op(packet) == []
        assert state(vmm) == before, hex(packet)

    # disabled context and areas switched off
    vmm.ring_update(0x0E)
    before = state(vmm)
    for packet in (vm.op_load(0, vm.AREA_A, 0), vm.op_read(0, vm.AREA_R, 0), vm.op_mul(0, 8, 1),
                   vm.op_save(0), vm.op_restore(0)):
        vmm.op(packet)
        assert state(vmm) == before, hex(packet)
    vmm.ring_update(0x0F)
    before = state(vmm)
    for packet in (vm.op_read(1, vm.AREA_A, 0), vm.op_read(1, vm.AREA_M, 0)):
        vmm.op(packet)
        assert state(vmm) == before, hex(packet)
    vmm.op(vm.op_read(1, vm.AREA_R, 0))
    assert len(vmm.writeback) == 1


def test_illegal_check_sees_a_legal_op():
    vmm = vm.Vmm()
    vmm.push_operand(list(range(8)))
    before = state(vmm)
    vmm.op(vm.op_load(0, vm.AREA_A, 0))
    assert state(vmm) != before


def test_configuration_and_reset():
    vmm = vm.Vmm()
    assert (vmm.ctx_enable, vmm.save_access, vmm.operand_read) == (0xF, 0, 1)
    vmm.ring_update(0x40 | 0x19)
    assert (vmm.ctx_enable, vmm.save_access, vmm.operand_read) == (0x9, 1, 0)
    assert vmm.legal(vm.op_load(3, vm.AREA_SAVE, 0))
    assert not vmm.legal(vm.op_load(1, vm.AREA_A, 0))
    assert not vmm.legal(vm.op_read(0, vm.AREA_A, 0))
    assert vmm.legal(vm.op_read(0, vm.AREA_R, 0))

    rng = random.Random(12)
    k = 8
    _, m = modulus_for(k, rng)
    a, b = vm.random_operands(m, rng)
    vmm.ring_update(0x0F)
    result = multiply(vmm, 3, a, b, m, k)
    vmm.push_operand([1] * 8)
    vmm.op(vm.op_mul(3, k, 1))
    vmm.reset()
    assert (vmm.ctx_enable, vmm.save_access, vmm.operand_read) == (0xF, 0, 1)
    assert vmm.resolved_values() == [0] * 8 and vmm.lane_chain == [0] * 8
    assert vmm.window == vm.WINDOW_RESET and not vmm.operands
    assert vm.read_value(vmm, 3, vm.AREA_R, k) == result


def test_load_between_passes():
    rng = random.Random(13)
    k = 41
    _, m = modulus_for(k, rng)
    a, b = vm.random_operands(m, rng)
    vmm = vm.Vmm()
    vm.load_operands(vmm, 0, a, b, m)
    cycles = 0
    reads = 0
    for number in range(vm.pass_count(k)):
        if number:
            vmm.push_operand(vm.limbs(b >> (vm.LIMB_BITS * 8 * 2), 8))
            vmm.op(vm.op_load(0, vm.AREA_B, 2))
        slots = vmm.op(vm.op_mul(0, k, int(number == 0)))
        cycles += len(slots)
        reads += sum(slot["kind"] == "read" for slot in slots)
        if number:
            assert slots[0]["kind"] == "read"
    assert vm.read_value(vmm, 0, vm.AREA_R, k) == vm.montgomery(a, b, m, k)
    assert reads > 98 and cycles > vm.mul_cycles(k)

    # new limbs of B are seen by later windows
    changed = vm.Vmm()
    vm.load_operands(changed, 0, a, b, m)
    for number in range(vm.pass_count(k)):
        if number == 6:
            changed.push_operand([0] * 8)
            changed.op(vm.op_load(0, vm.AREA_B, 4))
        changed.op(vm.op_mul(0, k, int(number == 0)))
    assert vm.read_value(changed, 0, vm.AREA_R, k) != vm.montgomery(a, b, m, k)


def test_nop_between_passes_keeps_the_run():
    rng = random.Random(14)
    k = 41
    _, m = modulus_for(k, rng)
    a, b = vm.random_operands(m, rng)
    vmm = vm.Vmm()
    vm.load_operands(vmm, 1, a, b, m)
    start = vmm.timing["cycle"]
    passes = []
    for number in range(vm.pass_count(k)):
        if number:
            vmm.op(vm.op_nop())
            vmm.op(15 << 28)
        passes.append(vmm.op(vm.op_mul(1, k, int(number == 0))))
    assert vm.read_value(vmm, 1, vm.AREA_R, k) == vm.montgomery(a, b, m, k)
    assert all(slots[0]["kind"] != "read" for slots in passes[1:])
    assert passes[-1][-1]["cycle"] + 1 - start <= vm.mul_cycles(k) + 2 * (len(passes) - 1)
    assert sum(len(slots) for slots in passes) < vm.mul_cycles(k)

    # a pass after the last one does nothing
    before = state(vmm)
    assert vmm.op(vm.op_mul(1, k, 0)) == []
    assert state(vmm) == before


# schedule

TRACE_LINE = re.compile(
    r"^(\d+) (?:mac (\d+) (b|q|newest|copy) (\d+) word=(\d+) mask=([0-9a-f]{2}) last=([01]) fold=([01])"
    r"|read (\d+) p0=(\d+)|write (\d+) (qrow|rrow)=(\d+)|idle (\d+)|null (\d+) last=1)$")
PASS_LINE = re.compile(r"^pass (\d+) end (\d+)$")


def check_trace(k, lines):
    """Check a slot trace against the schedule rules. Returns the slot kinds counted."""
    counts = {"mac": 0, "read": 0, "write": 0, "idle": 0, "null": 0}
    window_end = {}
    reads = []
    written = {"qrow": set(), "rrow": set()}
    slot_number = 0
    passes = []
    previous = None
    for line in lines:
        match = PASS_LINE.match(line)
        if match:
            assert int(match.group(1)) == len(passes) and int(match.group(2)) == slot_number - 1, line
            passes.append(slot_number - 1)
            continue
        match = TRACE_LINE.match(line)
        assert match, line
        slot = int(match.group(1))
        assert slot == slot_number, line
        slot_number += 1
        kind = line.split()[1]
        counts[kind] += 1
        if kind == "mac":
            window, source, limb = int(match.group(2)), match.group(3), int(match.group(4))
            last, fold, mask = int(match.group(7)), int(match.group(8)), int(match.group(6), 16)
            assert mask, line
            if source in ("b", "q"):
                c = limb % 8
                p = 21 * c + 2 * (limb // 8) + (source == "q")
                fetched = [cycle for first, cycle in reads if first <= p < first + 8]
                assert fetched and slot - fetched[-1] >= 2, line
            if source == "copy":
                assert limb == window - 8 and slot - previous >= 4, line
            if last:
                assert window not in window_end and (previous is None or slot - previous >= 2), line
                assert fold == int(7 <= window <= k + 6), line
                window_end[window] = previous = slot
            else:
                assert not fold, line
        elif kind == "null":
            window = int(match.group(15))
            assert slot - previous >= 2 and window not in window_end, line
            window_end[window] = previous = slot
        elif kind == "read":
            reads.append((int(match.group(10)), slot))
        elif kind == "write":
            row_kind, row = match.group(12), int(match.group(13))
            digit = min(8 * row + 7, k - 1)
            made = digit + 7 if row_kind == "qrow" else k + digit + 7
            assert made in window_end and slot - window_end[made] >= 5, line
            assert row not in written[row_kind], line
            written[row_kind].add(row)
    assert sorted(window_end) == list(range(7, 2 * k + 7))
    assert list(window_end.values()) == sorted(window_end.values())
    assert written["rrow"] == set(range((k - 1) // 8 + 1))
    assert written["qrow"] == {r for r in range(10) if 8 * r <= k - 1 and 8 * r + 16 <= 2 * k + 6}
    assert len(passes) == vm.pass_count(k) and passes[-1] == slot_number - 1
    return counts


def test_figures():
    assert vm.mul_cycles(41) == 647
    assert vm.mul_cycles(80) == 1945
    assert vm.mul_cycles(41) <= 660
    assert len(vm.multiplication_passes(41)) == 11
    assert len(vm.multiplication_passes(80)) == 20


@pytest.mark.parametrize("k", [2, 3, 8, 9, 16, 41, 80])
def test_trace_rules(k):
    counts = check_trace(k, vm.trace_lines(k))
    assert sum(counts.values()) == vm.mul_cycles(k)
    products = sum(len(range(y + 7, y + k + 7, 8)) + len(range(y + 15, y + k + 7, 8)) for y in range(k))
    assert counts["mac"] == products + k
    if k == 41:
        assert counts == {"mac": 492, "read": 98, "write": 12, "idle": 44, "null": 1}


def test_trace_check_rejects_a_bad_trace():
    lines = vm.trace_lines(41)
    first_idle = next(i for i, line in enumerate(lines) if " idle " in line)
    shortened = lines[:first_idle]
    for line in lines[first_idle + 1:]:
        number, rest = line.split(" ", 1)
        shortened.append(f"{int(number) - 1} {rest}" if number.isdigit() else line)
    with pytest.raises(AssertionError):
        check_trace(41, shortened)


def test_array_follows_schedule_masks():
    rng = random.Random(15)
    k = 12
    _, m = modulus_for(k, rng)
    vmm = vm.Vmm()
    vm.load_operands(vmm, 0, *vm.random_operands(m, rng), m)
    slots = vmm.op(vm.op_mul(0, k, 1))
    for slot in slots:
        if slot["kind"] == "mac":
            for lane in range(8):
                x = 8 - lane if slot["source"] == "copy" else slot["window"] - lane - slot["limb"]
                low = {"b": 0, "copy": 1}.get(slot["source"], 8)
                used = low <= x <= k - 1 and (lane >= 1 or slot["source"] != "copy")
                assert (slot["mask"] >> lane & 1) == int(used)


def test_command_line(tmp_path):
    out = subprocess.run([sys.executable, "-m", "model.vmm_model", "figure"], cwd=ROOT,
                         capture_output=True, text=True, check=True).stdout
    assert out == "FIGURE mm2048_cycles 647\nFIGURE digit_bits 52\n"
    trace = tmp_path / "k41.txt"
    subprocess.run([sys.executable, "-m", "model.vmm_model", "trace", "--k", "41", "--out", str(trace)],
                   cwd=ROOT, check=True)
    lines = trace.read_text().splitlines()
    assert lines == vm.trace_lines(41)
    assert lines[0] == "0 read 7 p0=0"
    assert lines[-1] == "pass 10 end 646"
