import argparse
import collections
import sys

LIMB_BITS = 52
LANES = 8
WORDS = 256
CONTEXT_WORDS = 64
ACC_BITS = 116
LIMB_MASK = (1 << LIMB_BITS) - 1
WORD_MASK = (1 << 64) - 1
ACC_MASK = (1 << ACC_BITS) - 1

NOP, LOAD, READ, MUL, SAVE, RESTORE, NORM = range(7)
AREA_A, AREA_B, AREA_M, AREA_R, AREA_SAVE = range(5)

A_WORD = 0
M_WORD = 10
COPY_WORD = 20
BQ_WORD = 21
R_WORD = 42
SAVE_WORD = 52

CTX_ENABLE_RESET = 0xF
SAVE_ACCESS_RESET = 0
OPERAND_READ_RESET = 1
WINDOW_RESET = 7


# op packets

def op_nop():
    return NOP << 28


def op_load(context, area, row):
    return LOAD << 28 | context << 26 | area << 22 | row << 16


def op_read(context, area, row):
    return READ << 28 | context << 26 | area << 22 | row << 16


def op_mul(context, k, first):
    return MUL << 28 | context << 26 | first << 25 | k << 16


def op_save(context):
    return SAVE << 28 | context << 26


def op_restore(context):
    return RESTORE << 28 | context << 26


def op_norm():
    return NORM << 28


# arithmetic

def montgomery_quotient(a, b, m, k):
    radix = 1 << (LIMB_BITS * k)
    return (-a * b * pow(m, -1, radix)) % radix


def montgomery(a, b, m, k):
    radix = 1 << (LIMB_BITS * k)
    total = a * b + montgomery_quotient(a, b, m, k) * m
    assert total % radix == 0
    return total // radix


def premultiplied_modulus(n):
    """Return (M, k) for an odd modulus N, with 2^(52k) > 4M."""
    assert n % 2 == 1
    m = ((-pow(n, -1, 1 << LIMB_BITS)) % (1 << LIMB_BITS)) * n
    k = -(-m.bit_length() // LIMB_BITS)
    if 1 << (LIMB_BITS * k) <= 4 * m:
        k += 1
    return m, k


def random_operands(m, rng):
    return rng.randrange(2 * m), rng.randrange(2 * m)


def limbs(value, count):
    return [(value >> (LIMB_BITS * i)) & LIMB_MASK for i in range(count)]


def from_limbs(values):
    return sum(limb << (LIMB_BITS * i) for i, limb in enumerate(values))


# window elements and storage

def position(c, element):
    return 21 * c + element


def window_elements(k, window):
    """Stored elements of a window as (position, source, limb), and the newest quotient or None."""
    c = (window + 1) % 8
    low = max(0, window - k - 6)
    stored = []
    newest = None
    for n in range(10):
        y = c + 8 * n
        if y > k - 1:
            break
        if low <= y <= window - 7:
            stored.append((position(c, 2 * n), "b", y))
        if low <= y <= window - 15:
            if y == window - 15:
                newest = y
            else:
                stored.append((position(c, 2 * n + 1), "q", y))
    stored.sort()
    return stored, newest


def window_reads(k, window):
    stored, _ = window_elements(k, window)
    if not stored:
        return []
    first = stored[0][0]
    last = stored[-1][0]
    count = (last - first + 8) // 8
    return [first + 8 * i for i in range(count)]


def mac_mask(k, window, source, y):
    mask = 0
    for lane in range(LANES):
        if source == "copy":
            x = 8 - lane
            used = lane >= 1 and x <= k - 1
        else:
            x = window - lane - y
            low = 8 if source in ("q", "newest") else 0
            used = low <= x <= k - 1
        if used:
            mask |= 1 << lane
    return mask


def mac_word(source, window, y):
    if source == "copy":
        return COPY_WORD
    row = (window - 7 - y) // 8
    if source == "b":
        return A_WORD + row
    return M_WORD + row


def is_quotient_window(k, window):
    return 0 <= window - 7 <= k - 1


def quotient_sram(digit):
    row, i = divmod(digit, 8)
    return (5 * i + 2 * row + 1) % 8


def quotient_word(row, sram):
    i = 5 * (sram - 2 * row - 1) % 8
    return BQ_WORD + position(i, 2 * row + 1) // 8


def result_sram(digit):
    return 7 - digit % 8


def b_location(limb):
    row, s = divmod(limb, 8)
    p = position(s, 2 * row)
    return p % 8, BQ_WORD + p // 8


def quotient_rows_due(k, window):
    return [r for r in range(10) if window == 8 * r + 16 and 8 * r <= k - 1]


def result_rows_due(k, window):
    return [t for t in range(10) if window == k + 8 * t + 16 and 8 * t <= k - 1]


def quotient_row_window(k, row):
    return min(8 * row + 7, k - 1) + 7


def result_row_window(k, row):
    return k + min(8 * row + 7, k - 1) + 7


def tail_result_rows(k):
    return [t for t in range(10) if 8 * t <= k - 1 and k + 8 * t + 16 > 2 * k + 6]


# slot schedule

def new_timing():
    return {"cycle": 0, "window_end": {}, "last_end": None, "reads": [], "lane_busy": None}


def pass_slots(k, start, timing, prefetched, clear=False):
    """Slots of one pass from window `start`, advancing `timing` (the run's cycle state) as they issue."""
    slots = []
    last_window = 2 * k + 6
    end = min(start + 7, last_window)
    window_end = timing["window_end"]

    # the clear rides on the first slot, which waits for the lane pipeline to drain
    drain = timing["lane_busy"] + 5 if clear and timing["lane_busy"] is not None else None

    def issue(slot, earliest=None):
        if not slots and drain is not None:
            earliest = max(earliest or 0, drain)
        while earliest is not None and timing["cycle"] < earliest:
            slots.append({"kind": "idle", "window": slot["window"], "cycle": timing["cycle"]})
            timing["cycle"] += 1
        slot["cycle"] = timing["cycle"]
        slots.append(slot)
        timing["cycle"] += 1
        if slot["kind"] in ("mac", "null"):
            timing["lane_busy"] = slot["cycle"]
        return slot["cycle"]

    def after(reference, gap):
        return None if reference is None else reference + gap

    def issue_reads(window, read_window):
        timing["reads"] = []
        for index, first in enumerate(window_reads(k, read_window)):
            slot = {"kind": "read", "window": window, "position": first, "index": index}
            timing["reads"].append((first, issue(slot)))

    if clear:
        window_end.clear()
    if not prefetched:
        issue_reads(start, start)

    for window in range(start, end + 1):
        stored, newest = window_elements(k, window)
        copy = 0 <= window - 8 <= k - 1
        fold = int(is_quotient_window(k, window))
        previous_end = timing["last_end"]
        reads = timing["reads"]
        last = None

        # stored elements and newest quotient
        macs = [(p, source, y) for p, source, y in stored]
        if newest is not None:
            macs.append((None, "newest", newest))
        for number, (p, source, y) in enumerate(macs):
            ends = number == len(macs) - 1 and not copy
            earliest = None
            if p is not None:
                earliest = reads[(p - reads[0][0]) // 8][1] + 2
            if ends and previous_end is not None:
                earliest = max(earliest or 0, previous_end + 2)
            slot = {"kind": "mac", "window": window, "source": source, "limb": y,
                    "position": p, "word": mac_word(source, window, y),
                    "mask": mac_mask(k, window, source, y),
                    "last": int(ends), "fold": fold if ends else 0}
            cycle = issue(slot, earliest)
            if ends:
                last = cycle

        # row writes
        for row in quotient_rows_due(k, window):
            earliest = after(window_end.get(quotient_row_window(k, row)), 5)
            issue({"kind": "write", "window": window, "row_kind": "qrow", "row": row}, earliest)
        for row in result_rows_due(k, window):
            earliest = after(window_end.get(result_row_window(k, row)), 5)
            issue({"kind": "write", "window": window, "row_kind": "rrow", "row": row}, earliest)

        # reads of the next window
        if window < last_window:
            issue_reads(window, window + 1)

        # copy product or null
        if copy:
            slot = {"kind": "mac", "window": window, "source": "copy", "limb": window - 8,
                    "position": None, "word": COPY_WORD,
                    "mask": mac_mask(k, window, "copy", window - 8),
                    "last": 1, "fold": fold}
            last = issue(slot, after(previous_end, 4))
        elif last is None:
            assert not fold
            last = issue({"kind": "null", "window": window, "last": 1}, after(previous_end, 2))
        window_end[window] = last
        timing["last_end"] = last

    # result rows after the last window
    if end == last_window:
        for row in tail_result_rows(k):
            earliest = after(window_end.get(result_row_window(k, row)), 5)
            issue({"kind": "write", "window": last_window, "row_kind": "rrow", "row": row}, earliest)
    return slots


def multiplication_passes(k):
    timing = new_timing()
    passes = []
    window = WINDOW_RESET
    while window <= 2 * k + 6:
        passes.append(pass_slots(k, window, timing, prefetched=bool(passes), clear=not passes))
        window = min(window + 7, 2 * k + 6) + 1
    return passes


def mul_cycles(k):
    return sum(len(slots) for slots in multiplication_passes(k))


def slot_line(slot):
    kind = slot["kind"]
    line = f"{slot['cycle']} {kind} {slot['window']}"
    if kind == "mac":
        line += (f" {slot['source']} {slot['limb']} word={slot['word']} mask={slot['mask']:02x}"
                 f" last={slot['last']} fold={slot['fold']}")
    elif kind == "read":
        line += f" p0={slot['position']}"
    elif kind == "write":
        line += f" {slot['row_kind']}={slot['row']}"
    elif kind == "null":
        line += f" last={slot['last']}"
    return line


def trace_lines(k):
    lines = []
    for index, slots in enumerate(multiplication_passes(k)):
        lines.extend(slot_line(slot) for slot in slots)
        lines.append(f"pass {index} end {slots[-1]['cycle']}")
    return lines


# array model

class Vmm:
    def __init__(self):
        self.sram = [[0] * WORDS for _ in range(LANES)]
        self.writeback = []
        self.reset()

    def reset(self):
        self.lane_sum = [0] * LANES
        self.lane_carry = [0] * LANES
        self.lane_chain = [0] * LANES
        self.window = WINDOW_RESET
        self.quotient_rows = [[0] * LANES for _ in range(2)]
        self.result_rows = [[0] * LANES for _ in range(2)]
        self.wrap = 0
        self.prefetched = None
        self.limb_buffer = {}
        self.operands = collections.deque()
        self.ctx_enable = CTX_ENABLE_RESET
        self.save_access = SAVE_ACCESS_RESET
        self.operand_read = OPERAND_READ_RESET
        self.timing = new_timing()

    def ring_update(self, cfg):
        self.ctx_enable = cfg & 0xF
        self.save_access = cfg >> 4 & 1
        self.operand_read = cfg >> 5 & 1

    def push_operand(self, row):
        assert len(row) == LANES
        self.operands.append([value & WORD_MASK for value in row])

    def resolved(self, lane):
        return (self.lane_sum[lane] + self.lane_carry[lane]) & ACC_MASK

    def resolved_values(self):
        return [self.resolved(lane) for lane in range(LANES)]

    # op decode

    def legal(self, packet):
        opcode = packet >> 28 & 0xF
        context = packet >> 26 & 3
        area = packet >> 22 & 0xF
        row = packet >> 16 & 0xF
        k = packet >> 16 & 0x7F
        enabled = self.ctx_enable >> context & 1
        if opcode in (NOP, NORM):
            return packet & 0x0FFFFFFF == 0
        if opcode == LOAD:
            allowed = area in (AREA_A, AREA_B, AREA_M) or (area == AREA_SAVE and self.save_access)
            return enabled and allowed and row <= 9 and packet & 0x0030FFFF == 0
        if opcode == READ:
            allowed = (area == AREA_R
                       or (area in (AREA_A, AREA_M) and self.operand_read)
                       or (area == AREA_SAVE and self.save_access))
            return enabled and allowed and row <= 9 and packet & 0x0030FFFF == 0
        if opcode == MUL:
            return enabled and 2 <= k <= 80 and packet & 0x0180FFFF == 0
        if opcode in (SAVE, RESTORE):
            return enabled and packet & 0x03FFFFFF == 0
        return False

    def op(self, packet):
        """Execute one op packet. Returns the slots of a MUL pass, else an empty list."""
        assert 0 <= packet < 1 << 32
        opcode = packet >> 28 & 0xF
        context = packet >> 26 & 3
        base = CONTEXT_WORDS * context

        # a NOP or dropped op takes one cycle and keeps the run of passes, so it may stand in for an idle slot
        if not self.legal(packet) or opcode == NOP:
            self.timing["cycle"] += 1
            return []
        if opcode == LOAD and not self.operands:
            raise RuntimeError("LOAD waits for an operand row")
        if opcode == MUL:
            return self.multiply(base, context, packet >> 16 & 0x7F, packet >> 25 & 1)

        # every other op ends the run of passes
        self.prefetched = None
        self.timing = new_timing()
        area = packet >> 22 & 0xF
        row = packet >> 16 & 0xF
        if opcode == LOAD:
            self.load(base, area, row)
        elif opcode == READ:
            self.writeback.append(self.read(base, area, row))
        elif opcode == SAVE:
            self.save(base)
        elif opcode == RESTORE:
            self.restore(base)
        elif opcode == NORM:
            self.normalize()
        return []

    # storage ops

    def load(self, base, area, row):
        values = self.operands.popleft()
        if area == AREA_SAVE:
            for s in range(LANES):
                self.sram[7 - s][base + SAVE_WORD + row] = values[s]
            return
        values = [value & LIMB_MASK for value in values]
        if area == AREA_B:
            for s in range(LANES):
                sram, word = b_location(8 * row + s)
                self.sram[sram][base + word] = values[s]
            return
        offset = A_WORD if area == AREA_A else M_WORD
        for s in range(LANES):
            self.sram[7 - s][base + offset + row] = values[s]
        if area == AREA_M and row == 0:
            for lane in range(1, LANES):
                self.sram[lane][base + COPY_WORD] = values[8 - lane]

    def read(self, base, area, row):
        if area == AREA_SAVE:
            return [self.sram[7 - s][base + SAVE_WORD + row] for s in range(LANES)]
        offset = {AREA_A: A_WORD, AREA_M: M_WORD, AREA_R: R_WORD}[area]
        return [self.sram[7 - s][base + offset + row] & LIMB_MASK for s in range(LANES)]

    def save(self, base):
        for lane in range(LANES):
            words = [
                self.lane_sum[lane] & WORD_MASK,
                self.lane_sum[lane] >> 64 & LIMB_MASK,
                self.lane_carry[lane] & WORD_MASK,
                self.lane_carry[lane] >> 64 & LIMB_MASK,
                self.lane_chain[lane],
                self.quotient_rows[0][lane],
                self.quotient_rows[1][lane],
                self.result_rows[0][lane],
                self.result_rows[1][lane],
            ]
            if lane == 0:
                words.append(self.window & 0xFF)
            for number, value in enumerate(words):
                self.sram[lane][base + SAVE_WORD + number] = value

    def restore(self, base):
        for lane in range(LANES):
            words = self.sram[lane][base + SAVE_WORD:base + SAVE_WORD + 10]
            self.lane_sum[lane] = (words[1] & LIMB_MASK) << 64 | words[0]
            self.lane_carry[lane] = (words[3] & LIMB_MASK) << 64 | words[2]
            self.lane_chain[lane] = words[4]
            self.quotient_rows[0][lane] = words[5] & LIMB_MASK
            self.quotient_rows[1][lane] = words[6] & LIMB_MASK
            self.result_rows[0][lane] = words[7] & LIMB_MASK
            self.result_rows[1][lane] = words[8] & LIMB_MASK
            if lane == 0:
                self.window = words[9] & 0xFF
        self.wrap = self.lane_chain[7]

    def normalize(self):
        values = self.resolved_values()
        for lane in range(LANES):
            incoming = values[lane - 1] >> LIMB_BITS
            self.lane_sum[lane] = (values[lane] & LIMB_MASK) + incoming
            self.lane_carry[lane] = 0
            self.lane_chain[lane] = 0
        self.wrap = 0

    # multiplication pass

    def multiply(self, base, context, k, first):
        if first:
            self.lane_sum = [0] * LANES
            self.lane_carry = [0] * LANES
            self.lane_chain = [0] * LANES
            self.quotient_rows = [[0] * LANES for _ in range(2)]
            self.result_rows = [[0] * LANES for _ in range(2)]
            self.wrap = 0
            self.window = WINDOW_RESET
        start = self.window
        if start > 2 * k + 6:
            self.timing["cycle"] += 1
            return []
        prefetched = not first and self.prefetched == (context, k, start)
        slots = pass_slots(k, start, self.timing, prefetched, clear=bool(first))
        for slot in slots:
            self.execute(slot, base, k)
        self.window = min(start + 7, 2 * k + 6) + 1
        self.prefetched = (context, k, self.window) if self.window <= 2 * k + 6 else None
        return slots

    def execute(self, slot, base, k):
        kind = slot["kind"]
        if kind == "read":
            if slot["index"] == 0:
                self.limb_buffer = {}
            for p in range(slot["position"], slot["position"] + 8):
                self.limb_buffer[p] = self.sram[p % 8][base + BQ_WORD + p // 8] & LIMB_MASK
        elif kind == "mac":
            self.accumulate(slot, base)
            if slot["last"]:
                self.end_window(slot["window"], slot["fold"], k)
        elif kind == "null":
            self.end_window(slot["window"], 0, k)
        elif kind == "write":
            self.write_row(slot["row_kind"], slot["row"], base)

    def accumulate(self, slot, base):
        source = slot["source"]
        if source == "copy":
            limb = self.lane_chain[7] & LIMB_MASK
        elif source == "newest":
            digit = slot["limb"]
            limb = self.quotient_rows[digit // 8 % 2][quotient_sram(digit)]
        else:
            limb = self.limb_buffer[slot["position"]]
        for lane in range(LANES):
            if slot["mask"] >> lane & 1:
                local = self.sram[lane][base + slot["word"]] & LIMB_MASK
                total = self.lane_sum[lane] + self.lane_carry[lane] + local * limb
                self.lane_sum[lane] = total & ACC_MASK
                self.lane_carry[lane] = 0

    def end_window(self, window, fold, k):
        incoming = [0] + self.lane_chain[:LANES - 1]
        for lane in range(LANES):
            value = (self.lane_sum[lane] + self.lane_carry[lane] + incoming[lane]) & ACC_MASK
            digit = value & LIMB_MASK
            rest = value >> LIMB_BITS
            if fold and lane == 7:
                rest += digit
            self.lane_chain[lane] = digit
            self.lane_sum[lane] = rest & ACC_MASK
            self.lane_carry[lane] = 0
        digit = self.lane_chain[7]
        self.wrap = digit
        column = window - 7
        if 0 <= column <= k - 1:
            self.quotient_rows[column // 8 % 2][quotient_sram(column)] = digit
        elif column >= k:
            index = column - k
            self.result_rows[index // 8 % 2][result_sram(index)] = digit

    def write_row(self, row_kind, row, base):
        buffer = (self.quotient_rows if row_kind == "qrow" else self.result_rows)[row % 2]
        for sram in range(LANES):
            if row_kind == "qrow":
                word = quotient_word(row, sram)
            else:
                word = R_WORD + row
            self.sram[sram][base + word] = buffer[sram]


# operand helpers

def load_value(vmm, context, area, value, rows=10):
    for row in range(rows):
        vmm.push_operand(limbs(value >> (LIMB_BITS * 8 * row), 8))
        vmm.op(op_load(context, area, row))


def load_operands(vmm, context, a, b, m):
    load_value(vmm, context, AREA_A, a)
    load_value(vmm, context, AREA_B, b)
    load_value(vmm, context, AREA_M, m)


def read_value(vmm, context, area, k):
    digits = []
    for row in range((k - 1) // 8 + 1):
        vmm.op(op_read(context, area, row))
        digits.extend(vmm.writeback.pop())
    return from_limbs(digits[:k])


def resolve_saved(rows):
    """Resolved accumulator per lane from SAVE rows 0 to 3 as read at the port."""
    values = []
    for lane in range(LANES):
        s = 7 - lane
        total = (rows[0][s] | (rows[1][s] & LIMB_MASK) << 64) + (rows[2][s] | (rows[3][s] & LIMB_MASK) << 64)
        values.append(total & ACC_MASK)
    return values


def pass_count(k):
    return -(-2 * k // 8)


def run_multiplication(vmm, context, k):
    for number in range(pass_count(k)):
        vmm.op(op_mul(context, k, int(number == 0)))


# command line

def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.vmm_model")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--k", type=int, required=True)
    trace.add_argument("--out", required=True)
    commands.add_parser("figure")
    args = parser.parse_args(argv)

    if args.command == "trace":
        if not 2 <= args.k <= 80:
            parser.error("k must be 2 to 80")
        with open(args.out, "w") as out:
            out.write("\n".join(trace_lines(args.k)) + "\n")
    elif args.command == "figure":
        print(f"FIGURE mm2048_cycles {mul_cycles(41)}")
        print(f"FIGURE digit_bits {LIMB_BITS}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
