# Luoyang-PEA reference model

import random
from collections import deque

import pea_asm
from pea_asm import decode, KIND_LOOP, KIND_AGU, KIND_JUMP

LANES = 24
BEATS_PER_ROW = LANES // 4
HALF_ROWS = 256
REGISTERS = 8
PIPE_TO_LANE = 3


class ModelError(Exception):
    pass


def sat16(value):
    return max(-32768, min(32767, value))


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# Stream beats
def row_to_beats(row):
    beats = []
    for b in range(len(row) // 4):
        data = 0
        for q in range(4):
            data |= (row[4 * b + q] & 0xFFFF) << (16 * q)
        beats.append(data)
    return beats


def beat_pixels(data):
    return [to_signed16(data >> (16 * q)) for q in range(4)]


def frames_to_beats(frames):
    beats = []
    for frame in frames:
        for r, row in enumerate(frame):
            row_beats = row_to_beats(row)
            for b, data in enumerate(row_beats):
                last = r == len(frame) - 1 and b == len(row_beats) - 1
                beats.append((data, last))
    return beats


# Direct 3x3 formula
def filter3x3_direct(frames, coefficients, shift, lanes=LANES):
    beats = []
    for frame in frames:
        windows = [frame[i:i + HALF_ROWS] for i in range(0, len(frame), HALF_ROWS)]
        for w, window in enumerate(windows):
            rows = []
            for c in range(1, len(window) - 1):
                out = []
                for x in range(lanes):
                    total = 0
                    for a in (-1, 0, 1):
                        for b in (-1, 0, 1):
                            total += coefficients[a + 1][b + 1] * window[c + a][(x + b) % lanes]
                    out.append(sat16(wrap32(total) >> shift))
                rows.append(out)
            last_window = w == len(windows) - 1
            for r, row in enumerate(rows):
                row_beats = row_to_beats(row)
                for b, data in enumerate(row_beats):
                    beats.append((data, last_window and r == len(rows) - 1 and b == len(row_beats) - 1))
    return beats


class Generator:

    def __init__(self):
        self.load(0, 0, 256, 0)

    def load(self, base, stride_x, count_x, stride_y):
        self.base = base
        self.stride_x = stride_x
        self.count_x = count_x
        self.stride_y = stride_y
        self.x = base
        self.uses = 0

    def next(self):
        address = self.x
        self.uses += 1
        self.x = (self.x + self.stride_x) % 256
        if self.uses == self.count_x:
            self.uses = 0
            self.base = (self.base + self.stride_y) % 256
            self.x = self.base
        return address

    def state(self):
        return (self.base, self.stride_x, self.count_x, self.stride_y, self.x, self.uses)


class Sequencer:
    """Fetch, loops, generators and half pointers, one fetch per cycle."""

    def __init__(self, words):
        self.words = list(words)
        self.halted = True
        self.rd_half = 0
        self.wr_half = 0
        self.frame_done = False
        self.generators = [Generator() for _ in range(4)]
        self.loops = [None, None, None]
        self.pc = 0
        self.pipe = []

    def start(self, pc):
        self.halted = False
        self.frame_done = False
        self.pc = pc
        self.pipe = []

    def state(self):
        loops = tuple(tuple(loop) if loop else None for loop in self.loops)
        generators = tuple(g.state() for g in self.generators)
        return (self.pc, tuple(self.pipe), loops, generators, self.rd_half, self.wr_half)

    def _next_pc(self, pc):
        for loop in self.loops:
            if loop is not None and loop[1] == pc:
                start, end, count, done = loop
                if count == 0 or done < count - 1:
                    loop[3] = done + 1
                    return start
                loop[3] = 0
                return pc + 1
        return pc + 1

    def _arm(self, pc, n, start, end, count):
        for m, other in enumerate(self.loops):
            if other is None or m == n:
                continue
            if other[1] == end:
                raise pea_asm.AsmError(f"address {pc}: loop {n} ends at {end} like armed loop {m}")
            inside = other[0] <= start and end <= other[1]
            outside = start <= other[0] and other[1] <= end
            apart = end < other[0] or other[1] < start
            if not (inside or outside or apart):
                raise pea_asm.AsmError(f"address {pc}: loop {n} ({start}..{end}) and armed loop {m} "
                                       f"({other[0]}..{other[1]}) do not nest")
        self.loops[n] = [start, end, count, 0]

    def step(self, sync_ready=None, halt_done=True):
        """Advance one cycle. Return ('issue', entry), ('bubble', None), ('stall', None) or ('halt', entry)."""
        if self.halted:
            return "bubble", None

        # hold fetch and decode while a sync waits
        if len(self.pipe) == 2:
            pc, word = self.pipe[0]
            if word is not None and not word >> 63 and (word >> 62) & 1 and sync_ready is not None:
                if not sync_ready(self):
                    return "stall", None

        # fetch with the loop state from before this decode
        fetch_pc = self.pc
        word = self.words[fetch_pc] if fetch_pc < len(self.words) else None
        next_pc = self._next_pc(fetch_pc)

        # decode the word fetched two cycles ago
        result = ("bubble", None)
        if len(self.pipe) == 2:
            pc, dword = self.pipe.pop(0)
            if dword is None:
                raise pea_asm.AsmError(f"address {pc}: execution runs past the end of the program")
            op = decode(dword)
            entry = {"pc": pc, "op": None}
            if op["format"] == "setup":
                if op["kind"] == KIND_LOOP and op["index"] < 3:
                    self._arm(pc, op["index"], op["start"], op["end"], op["count"])
                elif op["kind"] == KIND_AGU:
                    self.generators[op["index"]].load(op["base"], op["stride_x"], op["count_x"], op["stride_y"])
                elif op["kind"] == KIND_JUMP:
                    next_pc = op["target"]
                result = ("issue", entry)
            else:
                entry["op"] = op
                entry["sync_final"] = False
                entry["wsw_left"] = None
                if op["sync"] and self.rd_half == self.wr_half:
                    entry["sync_final"] = self.sync_is_final()
                    self.rd_half ^= 1
                    if entry["sync_final"]:
                        self.frame_done = True
                if op["wsw"] and self.rd_half != self.wr_half:
                    entry["wsw_left"] = self.wr_half
                    self.wr_half = self.rd_half
                entry["rd_addr"] = None
                entry["wr_addr"] = None
                if op["rd_en"]:
                    entry["rd_addr"] = (self.rd_half << 8) | self.generators[op["rd_agu"]].next()
                if op["wr_en"]:
                    entry["wr_addr"] = (self.wr_half << 8) | self.generators[op["wr_agu"]].next()
                result = ("issue", entry)
                if op["ctl"] == 1 or (op["ctl"] == 2 and halt_done and self.frame_done):
                    self.halted = True
                    self.loops = [None, None, None]
                    self.pipe = []
                    return "halt", entry

        self.pipe.append((fetch_pc, word))
        if next_pc >= pea_asm.UCODE_WORDS:
            raise pea_asm.AsmError(f"address {fetch_pc}: the program counter leaves the microcode memory")
        self.pc = next_pc
        return result

    def sync_is_final(self):
        return False


def trace(words, start_pc=0, limit=200000, tail=8):
    """Issued stream of a program with every sync released at once and ctl 2 ignored."""
    sequencer = Sequencer(words)
    sequencer.start(start_pc)
    issued = []
    seen = set()
    remaining = None
    for _ in range(limit):
        kind, entry = sequencer.step(halt_done=False)
        if entry is not None:
            issued.append(entry)
        if kind == "halt":
            break
        if remaining is None:
            state = sequencer.state()
            if state in seen:
                remaining = tail
            seen.add(state)
        else:
            remaining -= 1
            if remaining == 0:
                break
    return issued


class Lanes:

    def __init__(self, lanes=LANES, seed=1):
        garbage = random.Random(seed)
        self.count = lanes
        self.regs = [[garbage.randrange(-32768, 32768) for _ in range(REGISTERS)] for _ in range(lanes)]
        self.res = [garbage.randrange(-32768, 32768) for _ in range(lanes)]
        self.acc = [garbage.randrange(-(1 << 31), 1 << 31) for _ in range(lanes)]
        self.product = None
        self.memory = [[garbage.randrange(-32768, 32768) for _ in range(512)] for _ in range(lanes)]
        self.cycle = 0
        self.pending_writes = {}
        self.pending_loads = {}

    def _source(self, x, code, imm):
        n = self.count
        if code < 8:
            return self.regs[x][code]
        if code == 8:
            return self.res[x]
        if code == 9:
            return self.res[(x - 1) % n]
        if code == 10:
            return self.res[(x - 2) % n]
        if code == 11:
            return self.res[(x + 1) % n]
        if code == 12:
            return self.res[(x + 2) % n]
        if code == 13:
            return imm
        return 0

    def step(self, entry):
        t = self.cycle
        n = self.count
        op = entry["op"] if entry else None

        # operands of this cycle
        new_res = list(self.res)
        write_back = None
        product = None
        if op is not None:
            if op["aop"]:
                values = []
                for x in range(n):
                    a = self._source(x, op["aa"], op["imm"])
                    b = self.regs[x][op["ab"]]
                    if op["aop"] == 1:
                        values.append(a)
                    elif op["aop"] == 2:
                        values.append(sat16(a + b))
                    else:
                        values.append(sat16(a - b))
                new_res = values
                if op["wb"]:
                    write_back = (op["rd"], values)
            if op["mop"] in (1, 2):
                products = []
                for x in range(n):
                    a = self.regs[x][op["ma"]] if op["ma"] < 8 else (self.res[x] if op["ma"] == 8 else 0)
                    b = self.regs[x][op["mb"]] if op["mbs"] else op["imm"]
                    products.append(a * b)
                product = (op["mop"], products)
            if op["wr_en"]:
                values = [sat16(self.acc[x] >> op["sh"]) for x in range(n)]
                self.pending_writes.setdefault(t + 1, []).append((entry["wr_addr"], values, entry["pc"]))

        # accumulate the product of the previous cycle
        if self.product is not None:
            kind, products = self.product
            for x in range(n):
                base = self.acc[x] if kind == 2 else 0
                self.acc[x] = wrap32(base + products[x])
        self.product = product

        # result and register write-back, then loads, which win
        self.res = new_res
        if write_back is not None:
            reg, values = write_back
            for x in range(n):
                self.regs[x][reg] = values[x]
        for reg, values in self.pending_loads.pop(t, []):
            for x in range(n):
                self.regs[x][reg] = values[x]

        # pair-memory edge
        writes = self.pending_writes.pop(t, [])
        written = {address for address, _, _ in writes}
        if op is not None and op["rd_en"]:
            address = entry["rd_addr"]
            if address in written:
                raise ModelError(f"cycle {t}: address {entry['pc']} reads word {address:#x} on the edge of its write-back")
            values = [self.memory[x][address] for x in range(n)]
            if op["ld_en"]:
                self.pending_loads.setdefault(t + 2, []).append((op["ld_reg"], values))
        for address, values, _ in writes:
            for x in range(n):
                self.memory[x][address] = values[x]

        self.cycle += 1


class Mover:
    """Fill and drain of the idle half at the level of content, with no stall."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.queue = deque()
        self.rows = [0, 0]
        self.beat = [0, 0]
        self.filled = [False, False]
        self.last = [False, False]
        self.results = [0, 0]
        self.results_last = [False, False]
        self.blocked = None
        self.output = []
        self.actions = deque()

    def idle_half(self, sequencer):
        if sequencer.rd_half != sequencer.wr_half:
            return None
        return sequencer.rd_half ^ 1

    def sync_ready(self, sequencer):
        if sequencer.rd_half != sequencer.wr_half:
            return True
        idle = sequencer.rd_half ^ 1
        if self.actions:
            return False
        if self.last[sequencer.rd_half]:
            return self.results[idle] == 0
        return self.filled[idle]

    def leave(self, half, due):
        self.results[half] = max(self.rows[half] - 2, 0)
        self.results_last[half] = self.last[half]
        self.rows[half] = 0
        self.beat[half] = 0
        self.filled[half] = False
        self.last[half] = False
        self.actions.append((due, half))

    def run_actions(self, cycle, sequencer):
        while self.actions and self.actions[0][0] <= cycle:
            _, half = self.actions.popleft()
            self.drain(half)
            if self.blocked == half:
                self.blocked = None
            if self.idle_half(sequencer) == half:
                self.fill(half)

    def drain(self, half):
        count = self.results[half]
        for r in range(count):
            row = [self.lanes.memory[x][(half << 8) | r] for x in range(self.lanes.count)]
            row_beats = row_to_beats(row)
            for b, data in enumerate(row_beats):
                last = self.results_last[half] and r == count - 1 and b == len(row_beats) - 1
                self.output.append((data, last))
        self.results[half] = 0

    def fill(self, half):
        beats_per_row = self.lanes.count // 4
        while self.queue and self.blocked is None and not self.filled[half]:
            data, last = self.queue.popleft()
            row = self.rows[half]
            b = self.beat[half]
            for q, pixel in enumerate(beat_pixels(data)):
                self.lanes.memory[4 * b + q][(half << 8) | row] = pixel
            b += 1
            if b == beats_per_row or last:
                b = 0
                row += 1
            self.rows[half] = row
            self.beat[half] = b
            if last:
                self.filled[half] = True
                self.last[half] = True
                self.blocked = half
            elif row == HALF_ROWS:
                self.filled[half] = True


class PeaModel:

    def __init__(self, words, lanes=LANES, seed=1, sync_wait=0):
        self.sequencer = Sequencer(words)
        self.sync_wait = sync_wait
        self.waited = 0
        self.lanes = Lanes(lanes, seed)
        self.mover = Mover(self.lanes)
        self.sequencer.sync_is_final = lambda: self.mover.last[self.sequencer.rd_half]
        self.delay = deque([None] * PIPE_TO_LANE)
        self.cycle = 0
        self.starts = 0
        self.halts = 0
        self.stalls = 0

    def push_input(self, beats):
        self.mover.queue.extend(beats)
        idle = self.mover.idle_half(self.sequencer)
        if idle is not None and not self.mover.actions:
            self.mover.fill(idle)

    def sync_ready(self, sequencer):
        # Hold every sync for sync_wait extra cycles to show that results do not depend on stalls
        if self.waited < self.sync_wait:
            self.waited += 1
            return False
        if not self.mover.sync_ready(sequencer):
            return False
        self.waited = 0
        return True

    def tick(self):
        kind, entry = self.sequencer.step(sync_ready=self.sync_ready)
        if kind == "stall":
            self.stalls += 1
        if entry is not None and entry["op"] is not None and entry["wsw_left"] is not None:
            self.mover.leave(entry["wsw_left"], self.cycle + PIPE_TO_LANE + 1)
        if kind == "halt":
            self.halts += 1
        self.delay.append(entry)
        self.lanes.step(self.delay.popleft())
        self.mover.run_actions(self.cycle, self.sequencer)
        self.cycle += 1

    def start(self, pc=0):
        if not self.sequencer.halted:
            raise ModelError("START while the sequencer runs")
        self.starts += 1
        self.sequencer.start(pc)

    def run(self, beats, start_pc=0, max_cycles=2000000, max_starts=16):
        """Stream a list of (data, tlast) beats, START again after every halt, return result beats."""
        self.push_input(beats)
        start_cycle = self.cycle
        while True:
            if self.sequencer.halted:
                for _ in range(8):
                    self.tick()
                idle = self.mover.idle_half(self.sequencer)
                pending = self.mover.queue or (idle is not None and self.mover.filled[idle])
                if not pending:
                    break
                if self.starts >= max_starts:
                    raise ModelError(f"input left after {self.starts} starts")
                self.start(start_pc)
            self.tick()
            if self.stalls > 10000:
                raise ModelError(f"cycle {self.cycle}: the sequencer waits at a sync that no mover action can release")
            if self.cycle - start_cycle > max_cycles:
                raise ModelError(f"no halt within {max_cycles} cycles")
        return list(self.mover.output)


def run_program(words, beats, start_pc=0, seed=1, sync_wait=0):
    model = PeaModel(words, seed=seed, sync_wait=sync_wait)
    output = model.run(beats, start_pc)
    return output, model


def compare_beats(got, expected):
    """First mismatch as text, or None."""
    for i, (a, b) in enumerate(zip(got, expected)):
        if a != b:
            return f"beat {i}: got {a[0]:016X} tlast {int(a[1])}, expected {b[0]:016X} tlast {int(b[1])}"
    if len(got) != len(expected):
        return f"got {len(got)} beats, expected {len(expected)}"
    return None


# Case files
def read_hex(path):
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if len(line) != 17:
            raise ModelError(f"{path}:{number}: expected 17 hex digits, found {line!r}")
        flags = int(line[0], 16)
        data = int(line[1:], 16)
        if flags & 0x8:
            return entries
        entries.append((data, bool(flags & 0x1)))
    raise ModelError(f"{path}: no end-of-list line")


def run_case(folder, name):
    words = [data for data, _ in read_hex(folder / f"{name}.ucode.hex")]
    beats = read_hex(folder / f"{name}.in.hex")
    expected = read_hex(folder / f"{name}.out.hex")
    failures = 0
    for sync_wait in (0, 7):
        got, model = run_program(words, beats, sync_wait=sync_wait)
        miss = compare_beats(got, expected)
        failures += miss is not None
        print(f"{name}, sync wait {sync_wait}: {len(beats)} input beats, {len(got)} result beats, "
              f"{model.starts} starts, {model.cycle} cycles: " + ("ok" if miss is None else f"FAIL ({miss})"))
    return failures


def main():
    import argparse
    from pathlib import Path
    parser = argparse.ArgumentParser(description="run the model on testbench cases")
    parser.add_argument("cases", nargs="*", default=["workload", "frames", "small", "tiny"])
    parser.add_argument("--folder", type=Path, default=Path(__file__).resolve().parents[1] / "tests" / "cases")
    args = parser.parse_args()
    failures = 0
    for name in args.cases:
        try:
            failures += run_case(args.folder, name)
        except (OSError, ModelError, pea_asm.AsmError) as error:
            print(f"{name}: FAIL ({error})")
            failures += 1
    print("model cases: " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
