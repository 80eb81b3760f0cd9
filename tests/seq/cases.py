"""Op streams for the sequencer bench, with the write-back rows that the reference model expects."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import vmm_model as vm  # noqa: E402

SAVE_ACCESS = 0x10
OPERAND_READ = 0x20


class Stream:
    """Directives for the bench, played on the model as they are written."""

    def __init__(self):
        self.vmm = vm.Vmm()
        self.lines = []
        self.results = []
        self.trace = []

    def op(self, packet):
        self.lines.append(f"op {packet:08x}")
        slots = self.vmm.op(packet)
        if slots:
            self.trace.extend(vm.slot_line(slot) for slot in slots)
            self.trace.append(f"pass {sum(line.startswith('pass') for line in self.trace)} end {slots[-1]['cycle']}")
        for row in self.vmm.writeback:
            self.lines.append("expect " + row_hex(row))
            self.results.append(row)
        self.vmm.writeback.clear()

    def row(self, values):
        self.lines.append("row " + row_hex(values))
        self.vmm.push_operand(values)

    def load(self, context, area, row, values):
        self.row(values)
        self.op(vm.op_load(context, area, row))

    def load_value(self, context, area, value, rows=10):
        for row in range(rows):
            self.load(context, area, row, vm.limbs(value >> (vm.LIMB_BITS * 8 * row), 8))

    def read(self, context, area, row):
        self.op(vm.op_read(context, area, row))

    def read_rows(self, context, area, rows):
        for row in range(rows):
            self.read(context, area, row)

    def read_state(self, context):
        """SAVE rows of a saved lane state: words 0 to 3 are checked as sum plus carry."""
        first = len(self.lines)
        self.read_rows(context, vm.AREA_SAVE, 10)
        expects = [index for index in range(first, len(self.lines)) if self.lines[index].startswith("expect ")]
        for index in expects[:4]:
            self.lines[index] = self.lines[index].replace("expect ", "expect_state ", 1)

    def ring(self, cfg):
        self.lines.append(f"ring {cfg:02x}")
        self.vmm.ring_update(cfg)

    def drain(self):
        self.lines.append("drain")

    def mark(self, text):
        self.lines.append(text)

    def write(self, path):
        pathlib.Path(path).write_text("\n".join(self.lines) + "\n")


def row_hex(values):
    return f"{sum(value << (64 * slot) for slot, value in enumerate(values)):0128x}"


def result_value(stream, k):
    rows = stream.results[-((k - 1) // 8 + 1):]
    return vm.from_limbs([digit for row in rows for digit in row][:k])


def modulus_for(k, rng):
    bits = vm.LIMB_BITS * k - vm.LIMB_BITS - 3
    n = rng.randrange(1 << (bits - 1), 1 << bits) | 1
    m, limbs = vm.premultiplied_modulus(n)
    assert limbs == k
    return m


def operands(k, rng):
    m = modulus_for(k, rng)
    a, b = vm.random_operands(m, rng)
    return a, b, m


def load_operands(stream, context, a, b, m):
    stream.load_value(context, vm.AREA_A, a)
    stream.load_value(context, vm.AREA_B, b)
    stream.load_value(context, vm.AREA_M, m)


def multiplication(stream, context, k, a, b, m):
    load_operands(stream, context, a, b, m)
    for number in range(vm.pass_count(k)):
        stream.op(vm.op_mul(context, k, int(number == 0)))
    stream.read_rows(context, vm.AREA_R, (k - 1) // 8 + 1)
    assert result_value(stream, k) == vm.montgomery(a, b, m, k)


def trace_case(k, seed):
    """One multiplication with its passes back to back, traced slot by slot."""
    rng = random.Random(seed)
    stream = Stream()
    a, b, m = operands(k, rng)
    load_operands(stream, 0, a, b, m)
    stream.drain()
    stream.mark("trace")
    for number in range(vm.pass_count(k)):
        stream.op(vm.op_mul(0, k, int(number == 0)))
    stream.read_rows(0, vm.AREA_R, (k - 1) // 8 + 1)
    stream.drain()
    stream.mark("untrace")
    return stream


def switched(stream, jobs):
    """Multiplications on their own contexts, switched at every pass boundary."""
    passes = {context: 0 for context, _, _, _, _ in jobs}
    total = {context: vm.pass_count(k) for context, k, _, _, _ in jobs}
    held = None
    for context, k, a, b, m in jobs:
        load_operands(stream, context, a, b, m)
    while any(passes[c] < total[c] for c in passes):
        for context, k, a, b, m in jobs:
            if passes[context] >= total[context]:
                continue
            if held is not None and held != context:
                stream.op(vm.op_save(held))
            if passes[context] > 0 and held != context:
                stream.op(vm.op_restore(context))
            stream.op(vm.op_mul(context, k, int(passes[context] == 0)))
            passes[context] += 1
            held = context
    for context, k, a, b, m in jobs:
        stream.read_rows(context, vm.AREA_R, (k - 1) // 8 + 1)
        assert result_value(stream, k) == vm.montgomery(a, b, m, k)


def abandoned_case(seed):
    """A multiplication dropped after one pass, then a new one at once."""
    rng = random.Random(seed)
    stream = Stream()
    first = operands(41, rng)
    second = operands(16, rng)
    load_operands(stream, 1, *first)
    load_operands(stream, 2, *second)
    stream.drain()
    stream.mark("trace")
    stream.op(vm.op_mul(1, 41, 1))
    for number in range(vm.pass_count(16)):
        stream.op(vm.op_mul(2, 16, int(number == 0)))
    stream.op(vm.op_mul(1, 41, 1))
    stream.read_rows(2, vm.AREA_R, 2)
    stream.drain()
    stream.mark("untrace")
    assert result_value(stream, 16) == vm.montgomery(*second[:2], second[2], 16)
    return stream


def resumed_case(seed):
    """Passes that each follow other ops, so every one fetches its own rows."""
    rng = random.Random(seed)
    stream = Stream()
    jobs = [(0, 41, *operands(41, rng)), (1, 80, *operands(80, rng)), (2, 16, *operands(16, rng)),
            (3, 9, *operands(9, rng))]
    stream.ring(SAVE_ACCESS | OPERAND_READ | 0xF)
    for context in range(4):
        stream.load(context, vm.AREA_SAVE, 9, [rng.getrandbits(64) for _ in range(8)])
    for context, k, a, b, m in jobs:
        load_operands(stream, context, a, b, m)
    stream.drain()
    stream.mark("trace")
    done = {context: 0 for context, *_ in jobs}
    while any(done[context] < vm.pass_count(k) for context, k, *_ in jobs):
        for context, k, a, b, m in jobs:
            if done[context] >= vm.pass_count(k):
                continue
            stream.op(vm.op_restore(context))
            stream.op(vm.op_mul(context, k, int(done[context] == 0)))
            stream.read(context, vm.AREA_R, 0)
            if done[context] + 1 < vm.pass_count(k):
                stream.op(vm.op_mul(context, k, 0))
            done[context] += 2
            stream.op(vm.op_save(context))
            stream.read(context, vm.AREA_SAVE, 9)
    stream.drain()
    stream.mark("untrace")
    for context, k, a, b, m in jobs:
        stream.read_rows(context, vm.AREA_R, (k - 1) // 8 + 1)
        assert result_value(stream, k) == vm.montgomery(a, b, m, k)
    return stream


def mixed_case(seed):
    rng = random.Random(seed)
    stream = Stream()

    # 2048- and 4096-bit multiplications, back to back and on all contexts
    for context, k in ((0, 41), (1, 80), (2, 41), (3, 80)):
        multiplication(stream, context, k, *operands(k, rng))
    for k in (2, 3, 8, 9, 16, 17, 23, 57):
        multiplication(stream, rng.randrange(4), k, *operands(k, rng))

    # context switches at every pass boundary
    stream.ring(SAVE_ACCESS | OPERAND_READ | 0xF)
    for context in range(4):
        for row in range(10):
            stream.load(context, vm.AREA_SAVE, row, [rng.getrandbits(64) for _ in range(8)])
    switched(stream, [(0, 41, *operands(41, rng)), (3, 41, *operands(41, rng))])
    switched(stream, [(1, 80, *operands(80, rng)), (2, 16, *operands(16, rng))])

    # saved words, read back through the SAVE area
    k = 41
    a, b, m = operands(k, rng)
    load_operands(stream, 2, a, b, m)
    for number in range(3):
        stream.op(vm.op_mul(2, k, int(number == 0)))
    stream.op(vm.op_save(2))
    stream.read_state(2)

    # normalization during a multiplication, then the rest of it
    stream.op(vm.op_norm())
    stream.op(vm.op_save(2))
    stream.read_state(2)
    stream.op(vm.op_restore(2))
    for number in range(3, vm.pass_count(k)):
        stream.op(vm.op_mul(2, k, 0))
    stream.read_rows(2, vm.AREA_R, 6)

    # NOPs and illegal ops between passes keep the run, a LOAD ends it
    k = 41
    a, b, m = operands(k, rng)
    load_operands(stream, 1, a, b, m)
    for number in range(vm.pass_count(k)):
        stream.op(vm.op_mul(1, k, int(number == 0)))
        if number % 3 == 0:
            stream.op(vm.op_nop())
        elif number % 3 == 1:
            stream.op(vm.op_read(1, vm.AREA_B, 0))
    stream.op(vm.op_mul(1, k, 0))
    stream.read_rows(1, vm.AREA_R, 6)
    assert result_value(stream, k) == vm.montgomery(a, b, m, k)
    a, b, m = operands(k, rng)
    load_operands(stream, 1, a, b, m)
    for number in range(vm.pass_count(k)):
        stream.op(vm.op_mul(1, k, int(number == 0)))
        if number == 4:
            stream.load(1, vm.AREA_B, 3, vm.limbs(rng.getrandbits(52 * 8), 8))
            stream.read(1, vm.AREA_R, 0)
    stream.read_rows(1, vm.AREA_R, 6)

    # two multiplications interleaved without a context switch
    x = operands(41, rng)
    y = operands(16, rng)
    load_operands(stream, 0, *x)
    load_operands(stream, 3, *y)
    stream.op(vm.op_mul(0, 41, 1))
    stream.op(vm.op_mul(0, 41, 0))
    stream.op(vm.op_mul(3, 16, 1))
    for number in range(3):
        stream.op(vm.op_mul(0, 41, 0))
    stream.read_rows(0, vm.AREA_R, 6)
    stream.read_rows(3, vm.AREA_R, 2)

    # a restore of rows never saved, with window counters in and out of range
    for window in (3, 20, 88, 200):
        words = [rng.getrandbits(64) for _ in range(8)]
        words[7] = window | rng.getrandbits(56) << 8
        stream.load(3, vm.AREA_SAVE, 9, words)
        stream.op(vm.op_restore(3))
        for number in range(3):
            stream.op(vm.op_mul(3, 41, 0))
        stream.op(vm.op_save(3))
        stream.read_state(3)

    # every area of every context
    for context in range(4):
        for area in (vm.AREA_A, vm.AREA_B, vm.AREA_M, vm.AREA_SAVE):
            for row in range(10):
                values = [rng.getrandbits(64) for _ in range(8)]
                stream.load(context, area, row, values)
        for area in (vm.AREA_A, vm.AREA_M, vm.AREA_R, vm.AREA_SAVE):
            stream.read_rows(context, area, 10)

    # illegal ops and disabled contexts
    stream.op(vm.op_read(1, vm.AREA_B, 0))
    stream.op(vm.op_load(0, vm.AREA_R, 0))
    stream.op(vm.op_mul(0, 81, 1))
    stream.op(0x7 << 28)
    stream.op(vm.op_nop() | 1)
    stream.ring(OPERAND_READ | 0x5)
    stream.load(1, vm.AREA_A, 0, [rng.getrandbits(64) for _ in range(8)])
    stream.load(0, vm.AREA_A, 0, [rng.getrandbits(64) for _ in range(8)])
    stream.read(1, vm.AREA_A, 0)
    stream.read(0, vm.AREA_A, 0)
    stream.read(0, vm.AREA_SAVE, 0)
    stream.ring(SAVE_ACCESS | OPERAND_READ | 0xF)
    stream.read(1, vm.AREA_A, 0)
    stream.read(0, vm.AREA_SAVE, 0)
    stream.drain()
    return stream


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--k", type=int, required=True)
    trace.add_argument("--seed", type=int, default=1)
    trace.add_argument("--out", required=True)
    resumed = commands.add_parser("resumed")
    resumed.add_argument("--seed", type=int, default=1)
    resumed.add_argument("--out", required=True)
    resumed.add_argument("--trace", required=True)
    abandoned = commands.add_parser("abandoned")
    abandoned.add_argument("--seed", type=int, default=1)
    abandoned.add_argument("--out", required=True)
    abandoned.add_argument("--trace", required=True)
    mixed = commands.add_parser("mixed")
    mixed.add_argument("--seed", type=int, default=1)
    mixed.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "trace":
        trace_case(args.k, args.seed).write(args.out)
    elif args.command in ("abandoned", "resumed"):
        stream = abandoned_case(args.seed) if args.command == "abandoned" else resumed_case(args.seed)
        stream.write(args.out)
        pathlib.Path(args.trace).write_text("\n".join(stream.trace) + "\n")
    else:
        mixed_case(args.seed).write(args.out)


if __name__ == "__main__":
    main()
