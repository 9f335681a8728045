"""Capture patterns for the memory bypass."""

import random
import re

CAPTURES = 12
SEED = 0x5CA9
ONES = (1 << 64) - 1
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
CROSSBAR = "u_core.u_deinterleaver.u_bank_crossbar"
SYMBOL = "u_core.u_symbol_buffer"
FIFO = "u_core.u_symbol_buffer.u_output_fifo"
PILOT = "u_core.u_pilot_estimator"
INTERPOLATOR = "u_core.u_freq_interp"
MEMORIES = [f"u_dint_bank{bank}" for bank in range(5)] + [f"u_symbol_buf{bank}" for bank in range(3)] \
    + [f"u_pilot_hist{memory}" for memory in range(2)]

# symbol buffer targets by slot, and the write enable of the captured bank in each slot
SYMBOL_TARGETS = ("head", 0, 1, "head")
SYMBOL_WRITE = (1, 0, 1, 1)
# bit values of the symbol buffer's bypass by bank and slot, so that every bank and every FIFO
# register sees both values
SYMBOL_VALUES = ((0, 1, 0, 1), (1, 0, 1, 0), (0, 1, 1, 1))


class PatternError(Exception):
    pass


class Load:
    """Values that one load shifts into the chains, by register bit."""

    def __init__(self, chains, index, rng):
        self.index = index
        self.bits = [[rng.getrandbits(1) for _ in flops] for flops in chains]

    def place(self, name):
        if name not in self.index:
            raise PatternError(f"no flop of the description holds {name}")
        return self.index[name]

    def get(self, name):
        k, position = self.place(name)
        return self.bits[k][position]

    def set(self, name, value):
        k, position = self.place(name)
        self.bits[k][position] = value & 1

    def word(self, name, width):
        return sum(self.get(f"{name}[{bit}]") << bit for bit in range(width))

    def set_word(self, name, width, value):
        for bit in range(width):
            self.set(f"{name}[{bit}]", value >> bit)


def register_index(chains):
    # register bits by their RTL names, without the synthesis suffix
    index = {}
    for k, flops in enumerate(chains):
        for position, (name, _) in enumerate(flops):
            index[SUFFIX.sub("", name)] = (k, position)
    return index


# predictions: (register bit, expected value, memory, bypass bit or None for a value from the load)
def crossbar_captures(load):
    # every bank's dout_q loads on every edge
    folds = {}
    found = []
    for bank in range(5):
        data = load.word(f"{CROSSBAR}.bank_data[{bank}]", 16)
        fold = load.word(f"{CROSSBAR}.bank_addr[{bank}]", 11) | load.get(f"{CROSSBAR}.bank_wen[{bank}]") << 11
        bypass = (data * 0x0001000100010001) ^ fold
        folds[f"u_dint_bank{bank}"] = (fold, 12)
        for bit in range(64):
            found.append((f"{CROSSBAR}.bank_dout_q[{bank}][{bit}]", bypass >> bit & 1, f"u_dint_bank{bank}", bit))
    return found, folds


def symbol_captures(load):
    # one bank reaches the output FIFO through the capture_bank choice
    word = load.word(f"{SYMBOL}.pending_word", 64)
    pending = load.get(f"{SYMBOL}.write_pending")
    pending_bank = load.word(f"{SYMBOL}.pending_bank", 2)
    bank = {1: 1, 2: 2}.get(load.word(f"{SYMBOL}.capture_bank", 2), 0)
    write = int(pending and pending_bank == bank)
    address = load.word(f"{SYMBOL}.pending_index" if write else f"{SYMBOL}.access_index", 10)
    fold = address | write << 10
    bypass = word ^ fold
    memory = f"u_symbol_buf{bank}"

    # route the push to the head or a row, with sbr_ready from the frequency interpolator
    push = load.get(f"{SYMBOL}.capture")
    out_valid = load.get(f"{FIFO}.out_valid")
    stored = load.word(f"{FIFO}.stored", 2)
    pop = out_valid & (1 - load.get(f"{INTERPOLATOR}.entry_count[1]"))
    head_from_push = push & ((1 - out_valid) | (pop & (stored == 0)))
    head_from_row = pop & (stored != 0)
    row_write = push & (1 - head_from_push)
    rows = [f"{FIFO}.g_row[{row}].data" for row in range(2)]
    sources = {f"{FIFO}.out_data": "push" if head_from_push else rows[load.get(f"{FIFO}.read_row")] if head_from_row
               else None}
    for row in range(2):
        sources[rows[row]] = "push" if row_write and load.get(f"{FIFO}.write_row") == row else None

    # predict each register from the bypass, from the row that it takes, or as held
    found = []
    for register, source in sources.items():
        for bit in range(64):
            if source == "push":
                found.append((f"{register}[{bit}]", bypass >> bit & 1, memory, bit))
            else:
                found.append((f"{register}[{bit}]", load.get(f"{source or register}[{bit}]"), memory, None))
    folds = {memory: (fold, 11)} if push else {}
    return found, folds


def pilot_captures(load):
    # both history words load behind the word clock gate
    enable = load.get(f"{PILOT}.pilot_stage[1]") | load.get(f"{PILOT}.pass_stage[1]")
    updated = [load.word(f"{PILOT}.updated[{lane}]", 16) for lane in range(4)]
    fold = load.word(f"{PILOT}.port_addr", 9) | load.get(f"{PILOT}.port_wen") << 9
    found = []
    folds = {}
    for memory in range(2):
        half = updated[2 * memory] | updated[2 * memory + 1] << 16
        bypass = (half | half << 32) ^ fold
        name = f"u_pilot_hist{memory}"
        for bit in range(64):
            flop = f"{PILOT}.history_word[{64 * memory + bit}]"
            if enable:
                found.append((flop, bypass >> bit & 1, name, bit))
            else:
                found.append((flop, load.get(flop), name, None))
        if enable:
            folds[name] = (fold, 10)
    return found, folds


def predict(load):
    found = []
    folds = {}
    for model in (crossbar_captures, symbol_captures, pilot_captures):
        more, more_folds = model(load)
        found += more
        folds.update(more_folds)
    return found, folds


# fold codes
# In captures 0 to 3 fold bit i carries bit c of i + 1, so every two fold bits differ in one of
# them, and captures 4 to 7 repeat the folds with the data inverted.
def code_fold(width, capture):
    return sum(((bit + 1) >> capture & 1) << bit for bit in range(width))


def symbol_codes():
    # four-slot codes of the ten address bits, none constant and none equal to the write enable's
    write_code = sum(bit << slot for slot, bit in enumerate(SYMBOL_WRITE))
    codes = [code for code in range(1, 15) if code != write_code]
    return codes[:10]


def steer(load, capture, rng, previous):
    # deinterleaver banks
    for bank in range(5):
        if capture < 4:
            data = rng.getrandbits(16)
            fold = code_fold(12, capture)
        elif capture < 8:
            data = previous[("data", bank)] ^ 0xFFFF
            fold = code_fold(12, capture - 4)
        else:
            data = rng.getrandbits(16)
            fold = rng.getrandbits(12)
        previous[("data", bank)] = data
        load.set_word(f"{CROSSBAR}.bank_data[{bank}]", 16, data)
        load.set_word(f"{CROSSBAR}.bank_addr[{bank}]", 11, fold)
        load.set(f"{CROSSBAR}.bank_wen[{bank}]", fold >> 11)

    # pilot history, with the word clock gate open
    if capture < 4:
        updated = rng.getrandbits(64)
        fold = code_fold(10, capture)
    elif capture < 8:
        updated = previous["updated"] ^ ONES
        fold = code_fold(10, capture - 4)
    else:
        updated = rng.getrandbits(64)
        fold = rng.getrandbits(10)
    previous["updated"] = updated
    for lane in range(4):
        load.set_word(f"{PILOT}.updated[{lane}]", 16, updated >> 16 * lane)
    load.set_word(f"{PILOT}.port_addr", 9, fold)
    load.set(f"{PILOT}.port_wen", fold >> 9)
    load.set(f"{PILOT}.pilot_stage[1]", 1)

    # symbol buffer: bank capture % 3 into the FIFO register of slot capture // 3
    bank, slot = capture % 3, capture // 3
    target = SYMBOL_TARGETS[slot]
    write = SYMBOL_WRITE[slot]
    address = sum((code >> slot & 1) << bit for bit, code in enumerate(symbol_codes()))
    load.set(f"{SYMBOL}.capture", 1)
    load.set_word(f"{SYMBOL}.capture_bank", 2, 3 if bank == 0 and slot == 3 else bank)
    load.set(f"{SYMBOL}.write_pending", 1)
    load.set_word(f"{SYMBOL}.pending_bank", 2, bank if write else (bank + 1) % 3)
    load.set_word(f"{SYMBOL}.pending_index" if write else f"{SYMBOL}.access_index", 10, address)
    if target == "head":
        load.set(f"{FIFO}.out_valid", 0)
    else:
        load.set(f"{FIFO}.out_valid", 1)
        load.set_word(f"{FIFO}.stored", 2, rng.choice((1, 2)))
        load.set(f"{FIFO}.write_row", target)
    value = previous["symbol"] ^ (ONES if SYMBOL_VALUES[bank][slot] else 0)
    load.set_word(f"{SYMBOL}.pending_word", 64, value ^ address ^ write << 10)


def build(chains):
    # loads and predictions of every capture, and the checks on their coverage
    index = register_index(chains)
    rng = random.Random(SEED)
    previous = {"symbol": rng.getrandbits(64)}
    loads = []
    expected = []
    folds = []
    for capture in range(CAPTURES):
        load = Load(chains, index, rng)
        steer(load, capture, rng, previous)
        found, capture_folds = predict(load)
        loads.append(load.bits)
        expected.append([(index[name], value, memory, bit) for name, value, memory, bit in found])
        folds.append(capture_folds)
    return loads, expected, folds, coverage(expected, folds)


def coverage(expected, folds):
    # per memory: the flops that take its bypass, and whether each bit and each flop sees 0 and 1
    flops = {memory: set() for memory in MEMORIES}
    flop_values = {}
    bit_values = {}
    for found in expected:
        for place, value, memory, bit in found:
            if bit is None:
                continue
            flops[memory].add(place)
            flop_values.setdefault(place, set()).add(value)
            bit_values.setdefault((memory, bit), set()).add(value)
    problems = []
    for memory in MEMORIES:
        if not flops[memory]:
            problems.append(f"no flop takes the bypass of {memory}")
        constant = [bit for bit in range(64) if bit_values.get((memory, bit)) != {0, 1}]
        if constant:
            problems.append(f"bypass bit {constant[0]} of {memory} does not take both values")
    constant = [place for place, values in flop_values.items() if values != {0, 1}]
    if constant:
        problems.append(f"{len(constant)} predicted flops expect one value only, chain {constant[0][0]} flop {constant[0][1]}")

    # fold bits that stay constant or that no capture tells apart
    # A fold bit that is lost or stuck shows only in a capture where it has the other value, and
    # two swapped fold bits only in one where they differ.
    for memory in MEMORIES:
        seen = [capture_folds[memory] for capture_folds in folds if memory in capture_folds]
        width = seen[0][1] if seen else 0
        constant = [bit for bit in range(width) if len({fold >> bit & 1 for fold, _ in seen}) != 2]
        if constant:
            problems.append(f"fold bit {constant[0]} of {memory} does not take both values")
        alike = [(one, other) for one in range(width) for other in range(one + 1, width)
                 if all((fold >> one & 1) == (fold >> other & 1) for fold, _ in seen)]
        if alike:
            problems.append(f"fold bits {alike[0][0]} and {alike[0][1]} of {memory} are alike in every capture")
    return {memory: len(flops[memory]) for memory in MEMORIES}, problems
