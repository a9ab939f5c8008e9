# Luoyang-PEA microcode assembler

WORK_FIELDS = {
    "sync": (62, 62),
    "wsw": (61, 61),
    "ctl": (60, 59),
    "mop": (58, 57),
    "ma": (56, 53),
    "mbs": (52, 52),
    "mb": (51, 49),
    "imm": (48, 33),
    "aop": (32, 31),
    "aa": (30, 27),
    "ab": (26, 24),
    "wb": (23, 23),
    "rd": (22, 20),
    "rd_en": (19, 19),
    "rd_agu": (18, 17),
    "ld_en": (16, 16),
    "ld_reg": (15, 13),
    "wr_en": (12, 12),
    "wr_agu": (11, 10),
    "sh": (9, 6),
}

SETUP_KIND = (62, 60)
SETUP_INDEX = (59, 58)
LOOP_FIELDS = {"start": (57, 49), "end": (48, 40), "count": (39, 28)}
AGU_FIELDS = {"base": (57, 50), "stride_x": (49, 42), "count_x": (41, 34), "stride_y": (33, 26)}
JUMP_FIELDS = {"target": (57, 49)}

KIND_LOOP = 0
KIND_AGU = 1
KIND_JUMP = 2

UCODE_WORDS = 512

MOP_CODES = {"none": 0, "mul": 1, "mac": 2}
AOP_CODES = {"none": 0, "mov": 1, "add": 2, "sub": 3}
CTL_CODES = {"none": 0, "halt": 1, "halt_done": 2}
SOURCE_CODES = {f"r{i}": i for i in range(8)}
SOURCE_CODES.update({"res": 8, "w1": 9, "w2": 10, "e1": 11, "e2": 12, "imm": 13})
REGISTER_CODES = {f"r{i}": i for i in range(8)}

SYMBOLS = {
    "mop": MOP_CODES,
    "aop": AOP_CODES,
    "ctl": CTL_CODES,
    "ma": SOURCE_CODES,
    "aa": SOURCE_CODES,
    "mb": REGISTER_CODES,
    "ab": REGISTER_CODES,
    "rd": REGISTER_CODES,
    "ld_reg": REGISTER_CODES,
}

# Latency from issue to first use, per kind of result (lane pipeline table)
LATENCY_LOAD = 3
LATENCY_ACC = 2
LATENCY_PAIR_WRITE = 2


class AsmError(Exception):
    pass


def field(word, hi, lo):
    return (word >> lo) & ((1 << (hi - lo + 1)) - 1)


def put(word, hi, lo, value):
    width = hi - lo + 1
    return word | ((value & ((1 << width) - 1)) << lo)


def decode(word):
    if word >> 63:
        kind = field(word, *SETUP_KIND)
        fields = {"format": "setup", "kind": kind, "index": field(word, *SETUP_INDEX)}
        table = {KIND_LOOP: LOOP_FIELDS, KIND_AGU: AGU_FIELDS, KIND_JUMP: JUMP_FIELDS}.get(kind, {})
        for name, (hi, lo) in table.items():
            fields[name] = field(word, hi, lo)
        if kind == KIND_AGU and fields["count_x"] == 0:
            fields["count_x"] = 256
        return fields
    fields = {"format": "work"}
    for name, (hi, lo) in WORK_FIELDS.items():
        fields[name] = field(word, hi, lo)
    if fields["imm"] >= 0x8000:
        fields["imm"] -= 0x10000
    return fields


def reads_registers(op):
    regs = set()
    if op["mop"] in (1, 2):
        if op["ma"] < 8:
            regs.add(op["ma"])
        if op["mbs"]:
            regs.add(op["mb"])
    if op["aop"] in (1, 2, 3) and op["aa"] < 8:
        regs.add(op["aa"])
    if op["aop"] in (2, 3):
        regs.add(op["ab"])
    return regs


class Program:

    def __init__(self):
        self.items = []
        self.labels = {}

    def here(self):
        return len(self.items)

    def label(self, name):
        if name in self.labels:
            raise AsmError(f"label {name!r} defined twice")
        self.labels[name] = self.here()
        return self.here()

    def work(self, **fields):
        address = self.here()
        values = {}
        for name, value in fields.items():
            if name not in WORK_FIELDS:
                raise AsmError(f"address {address}: unknown work field {name!r}")
            values[name] = self._code(address, name, value)
        self._check_work(address, values)
        self.items.append(("work", values))
        return address

    def loop(self, n, start, end, count):
        address = self.here()
        self._range(address, "loop number", n, 0, 2)
        self._range(address, "loop count", count, 0, 4095)
        self.items.append(("loop", {"index": n, "start": start, "end": end, "count": count}))
        return address

    def agu(self, n, base, stride_x, count_x, stride_y):
        address = self.here()
        self._range(address, "generator number", n, 0, 3)
        self._range(address, "base", base, 0, 255)
        self._range(address, "stride_x", stride_x, -255, 255)
        self._range(address, "count_x", count_x, 0, 256)
        self._range(address, "stride_y", stride_y, -255, 255)
        values = {"index": n, "base": base, "stride_x": stride_x % 256,
                  "count_x": count_x % 256, "stride_y": stride_y % 256}
        self.items.append(("agu", values))
        return address

    def jump(self, target):
        address = self.here()
        self.items.append(("jump", {"target": target}))
        return address

    def encode(self, check=True):
        words = []
        for address, (kind, values) in enumerate(self.items):
            words.append(self._encode_item(address, kind, values))
        if len(words) > UCODE_WORDS:
            raise AsmError(f"program has {len(words)} words, the microcode memory holds {UCODE_WORDS}")
        if check:
            check_program(words)
        return words

    # field handling
    def _code(self, address, name, value):
        if isinstance(value, str):
            table = SYMBOLS.get(name, {})
            if value not in table:
                raise AsmError(f"address {address}: {value!r} is not a value of {name}")
            return table[value]
        if isinstance(value, bool):
            value = int(value)
        hi, lo = WORK_FIELDS[name]
        width = hi - lo + 1
        if name == "imm":
            self._range(address, name, value, -32768, 65535)
            return value & 0xFFFF
        self._range(address, name, value, 0, (1 << width) - 1)
        return value

    def _range(self, address, name, value, low, high):
        if not isinstance(value, int) or not low <= value <= high:
            raise AsmError(f"address {address}: {name} = {value!r} is outside {low}..{high}")

    def _check_work(self, address, values):
        if values.get("ctl", 0) == 3:
            raise AsmError(f"address {address}: ctl 3 is reserved")
        if values.get("mop", 0) == 3:
            raise AsmError(f"address {address}: mop 3 is reserved")
        if values.get("wb", 0) and values.get("aop", 0) == 0:
            raise AsmError(f"address {address}: wb needs an ALU operation")
        if values.get("ld_en", 0) and not values.get("rd_en", 0):
            raise AsmError(f"address {address}: ld_en needs rd_en")
        both = values.get("rd_en", 0) and values.get("wr_en", 0)
        if both and values.get("rd_agu", 0) == values.get("wr_agu", 0):
            raise AsmError(f"address {address}: read and write-back use generator "
                           f"{values.get('rd_agu', 0)} in one instruction")

    def _resolve(self, address, value):
        if isinstance(value, str):
            if value not in self.labels:
                raise AsmError(f"address {address}: unknown label {value!r}")
            return self.labels[value]
        return value

    def _encode_item(self, address, kind, values):
        if kind == "work":
            word = 0
            for name, value in values.items():
                word = put(word, *WORK_FIELDS[name], value)
            return word
        word = put(1 << 63, *SETUP_KIND, {"loop": KIND_LOOP, "agu": KIND_AGU, "jump": KIND_JUMP}[kind])
        if kind == "loop":
            start = self._resolve(address, values["start"])
            end = self._resolve(address, values["end"])
            self._range(address, "loop start", start, 0, UCODE_WORDS - 1)
            self._range(address, "loop end", end, 0, UCODE_WORDS - 1)
            if end < address + 3:
                raise AsmError(f"address {address}: loop end {end} must be at least {address + 3}, "
                               "because the set-up is decoded while the second word after it is fetched")
            if start > end:
                raise AsmError(f"address {address}: loop start {start} lies after its end {end}")
            word = put(word, *SETUP_INDEX, values["index"])
            word = put(word, *LOOP_FIELDS["start"], start)
            word = put(word, *LOOP_FIELDS["end"], end)
            return put(word, *LOOP_FIELDS["count"], values["count"])
        if kind == "agu":
            word = put(word, *SETUP_INDEX, values["index"])
            for name in AGU_FIELDS:
                word = put(word, *AGU_FIELDS[name], values[name])
            return word
        target = self._resolve(address, values["target"])
        self._range(address, "jump target", target, 0, UCODE_WORDS - 1)
        return put(word, *JUMP_FIELDS["target"], target)


def check_program(words, start_pc=0):
    # Check the static rules that need no trace
    for address, word in enumerate(words):
        op = decode(word)
        if op["format"] == "setup" and op["kind"] == KIND_JUMP:
            for other in words:
                setup = decode(other)
                if setup["format"] == "setup" and setup["kind"] == KIND_LOOP:
                    if setup["end"] in (address + 1, address + 2):
                        raise AsmError(f"address {address}: loop end {setup['end']} lies in a delay slot of this jump")

    # Walk the control flow and check the issued stream
    import pea_model
    issued = pea_model.trace(words, start_pc)
    check_sync_hazards(issued)
    check_pair_memory(issued)


def _destinations(entry):
    op = entry["op"]
    found = []
    if op is None:
        return found
    if op["ld_en"] and op["rd_en"]:
        found.append(("register", op["ld_reg"], LATENCY_LOAD, "load"))
    if op["mop"] in (1, 2):
        found.append(("acc", 0, LATENCY_ACC, "multiply"))
    if op["wr_en"]:
        found.append(("pair", entry["wr_addr"], LATENCY_PAIR_WRITE, "write-back"))
    return found


def _uses(entry, kind, target):
    op = entry["op"]
    if op is None:
        return None
    if kind == "register":
        if target in reads_registers(op):
            return 0, f"reads r{target}"
        if op["aop"] and op["wb"] and op["rd"] == target:
            return 0, f"writes r{target} by ALU write-back, which the load would overwrite"
    if kind == "acc":
        if op["wr_en"]:
            return 0, "writes back the accumulator"
        if op["mop"] == 2:
            return 1, "accumulates"
    if kind == "pair" and op["rd_en"] and entry["rd_addr"] == target:
        return 0, f"reads pair-memory word {target:#x}"
    return None


def check_sync_hazards(issued):
    # A stall at a sync delays only the instructions from the sync on
    for s, entry in enumerate(issued):
        op = entry["op"]
        if op is None or not op["sync"]:
            continue
        for i in range(max(0, s - LATENCY_LOAD), s):
            for kind, target, latency, what in _destinations(issued[i]):
                for j in range(s, min(len(issued), i + latency)):
                    use = _uses(issued[j], kind, target)
                    if use is None:
                        continue
                    stage, text = use
                    if j + stage < i + latency:
                        raise AsmError(
                            f"sync hazard: the {what} at address {issued[i]['pc']} lands {latency} cycles after issue, "
                            f"but the instruction at address {issued[j]['pc']} (at or after the sync at address "
                            f"{issued[s]['pc']}) {text} {j - i} cycle{'s' if j - i > 1 else ''} later and expects the old value")


def check_pair_memory(issued):
    for i in range(len(issued) - 1):
        a = issued[i]
        b = issued[i + 1]
        if a["op"] is None or b["op"] is None:
            continue
        if a["op"]["wr_en"] and b["op"]["rd_en"] and a["wr_addr"] == b["rd_addr"]:
            raise AsmError(f"address {b['pc']} reads pair-memory word {a['wr_addr']:#x} in the cycle after "
                           f"address {a['pc']} writes it back, and both would reach the SRAM on one edge")
