#!/usr/bin/env python3
"""Scan chains of the scan description, capture patterns and broken copies for the shift check."""

import re
import sys

import bypass

CHAINS = 4
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT"}


def fail(message):
    print(f"chains: FAIL {message}")
    sys.exit(1)


def nets_of(text):
    if text.startswith("{"):
        return [net.strip() for net in text.strip("{}").split(",") if net.strip()]
    return [text] if text else []


def read_cells(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: nets_of(net.strip()) for pin, net in PIN.findall(body)}
        cells[name.strip().lstrip("\\")] = (master, pins, match.start(3), match.end(3))
    if not cells:
        fail(f"no cells in {path}")
    return text, cells


def index_nets(cells):
    drivers = {}
    for name, (master, pins, _, _) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUTS:
                    drivers[net] = (name, pin)
    return drivers


def read_description(path):
    # chains as lists of (flop, capture) in scan order, scan input first
    lengths = {}
    chains = [[] for _ in range(CHAINS)]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] in ("#", "design", "netlist", "mode"):
                continue
            if fields[0] == "chain" and fields[-2] == "length":
                lengths[int(fields[1])] = int(fields[-1])
            elif fields[0] == "flop" and len(fields) == 7:
                k, position = int(fields[1]), int(fields[2])
                if k >= CHAINS or position != len(chains[k]):
                    fail(f"{path}:{number}: flop {k} {position} is out of order")
                chains[k].append((fields[3], fields[6]))
            elif not fields[0].startswith("#"):
                fail(f"{path}:{number}: cannot read {line.strip()}")
    for k in range(CHAINS):
        if lengths.get(k) != len(chains[k]) or not chains[k]:
            fail(f"{path}: chain {k} has length {lengths.get(k)} and {len(chains[k])} flops")
    return chains


def sram_fed(cells, drivers):
    # mark nets whose combinational fan-in reaches an SRAM output
    memo = {}

    def cone_inputs(net):
        driver = drivers.get(net)
        if driver is None:
            return False
        name, pin = driver
        master, pins, _, _ = cells[name]
        if master.startswith("RM_IHPSG13"):
            return True
        if pin in ("Q", "Q_N", "p2c", "L_HI", "L_LO"):
            return False
        return [n for p, nets in pins.items() if p not in OUTPUTS for n in nets]

    def reaches(start):
        stack = [(start, False)]
        busy = set()
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            inputs = cone_inputs(net)
            if isinstance(inputs, bool):
                memo[net] = inputs
            elif expanded:
                memo[net] = any(memo[n] for n in inputs)
            elif net in busy:
                fail(f"combinational loop through net {net}")
            else:
                busy.add(net)
                stack.append((net, True))
                stack.extend((n, False) for n in inputs if n not in memo)
        return memo[start]

    return reaches


def gated(flop, cells, drivers):
    # tell whether a clock gate lies between the flop and its clock pad
    net = cells[flop][1]["CLK"][0]
    while net in drivers:
        name, _ = drivers[net]
        master, pins, _, _ = cells[name]
        if master.startswith("sg13g2_slgcp"):
            return True
        if not master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_mux2")):
            return False
        net = pins["A0" if master.startswith("sg13g2_mux2") else "A"][0]
    return False


def write_flops(chains, cells, order, module):
    # write the order for the testbench, and a module that brings out every flop's Q
    missing = [name for flops in chains for name, _ in flops if name not in cells or "Q" not in cells[name][1]]
    if missing:
        fail(f"{len(missing)} flops of the description have no cell with Q in the netlist, the first {missing[0]}")
    with open(order, "w") as handle:
        for k, flops in enumerate(chains):
            for position, (name, capture) in enumerate(flops):
                handle.write(f"{k} {position} {int(capture == 'sram')} {name}\n")
    with open(module, "w") as handle:
        handle.write("// Scan flop outputs in the order of the scan description\n")
        handle.write("module scan_flops;\n")
        for k, flops in enumerate(chains):
            handle.write(f"  wire [{len(flops) - 1}:0] chain_{k};\n")
            for position, (name, _) in enumerate(flops):
                handle.write(f"  assign chain_{k}[{position}] = scan_tb.dut.\\{name} .Q;\n")
        handle.write("endmodule\n")
    marked = sum(capture == "sram" for flops in chains for _, capture in flops)
    print("chains: lengths " + " ".join(str(len(flops)) for flops in chains))
    print(f"chains: {marked} flops capture logic fed by an SRAM output")


def misorder(path, out, position):
    # swap two neighbouring flops of chain 0 in a copy of the description
    lines = open(path).read().splitlines(keepends=True)
    index = {}
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["flop"] and fields[1] == "0" and int(fields[2]) in (position, position + 1):
            index[int(fields[2])] = (number, fields)
    if len(index) != 2:
        fail(f"no flops {position} and {position + 1} of chain 0 in {path}")
    (first, one), (second, other) = index[position], index[position + 1]
    one[3:], other[3:] = other[3:], one[3:]
    lines[first] = " ".join(one) + "\n"
    lines[second] = " ".join(other) + "\n"
    with open(out, "w") as handle:
        handle.writelines(lines)
    print(f"chains: swapped flops {position} and {position + 1} of chain 0 in {out}")


def rewire(text, cells, chains, command, position):
    # rewire a copy, the later instance first, so that the earlier offsets stay valid
    # The open data input goes to a net that nothing drives, and the flop is the first at or
    # after the position in chain 3 that no SRAM output reaches and no clock gate holds, so
    # that the capture clocks it for certain.
    if command == "swap":
        first, second = chains[0][position][0], chains[1][position][0]
        edits = [(first, "SCD", cells[second][1]["SCD"][0]), (second, "SCD", cells[first][1]["SCD"][0])]
        note = f"swapped the scan inputs of {first} and {second}"
    elif command == "cut":
        first = chains[2][position][0]
        edits = [(first, "SCD", "1'b0")]
        note = f"tied the scan input of {first} low"
    else:
        drivers = index_nets(cells)
        reaches = sram_fed(cells, drivers)
        candidates = [name for name, _ in chains[3][position:]
                      if not any(reaches(net) for net in cells[name][1]["D"]) and not gated(name, cells, drivers)]
        if not candidates:
            fail(f"no flop in chain 3 from {position} on is free of SRAM outputs and clock gates")
        first = candidates[0]
        edits = [(first, "D", "scan_open_data")]
        note = f"left the data input of {first} open"
    for name, pin, net in sorted(edits, key=lambda edit: -cells[edit[0]][2]):
        master, pins, start, end = cells[name]
        pattern = r"\." + pin + r"\(\s*.*?\s*\)(?=\s*[,)]|\s*$)"
        body = re.sub(pattern, lambda _: f".{pin}({net} )", text[start:end], count=1, flags=re.S)
        text = text[:start] + body + text[end:]
    return text, note


def write_patterns(chains, cells, path):
    # loads and predicted captures of the memory bypass
    try:
        loads, expected, folds, (counts, problems) = bypass.build(chains)
    except bypass.PatternError as error:
        fail(str(error))
    if problems:
        fail("; ".join(problems))

    # hold the prediction against the flops that the netlist shows behind a macro output
    # The memory test ports of the symbol buffer and pilot history compare A_DOUT itself, and
    # test mode gates that compare off, so those flops are not bypass outputs.
    drivers = index_nets(cells)
    reaches = sram_fed(cells, drivers)
    names = {(k, position): name for k, flops in enumerate(chains) for position, (name, _) in enumerate(flops)}
    behind = {place for place, name in names.items() if any(reaches(net) for net in cells[name][1].get("D", []))}
    predicted = {place for found in expected for place, _, _, bit in found if bit is not None}
    test_ports = {place for place in behind - predicted if ".u_test_port." in names[place]}
    missing = sorted(behind - predicted - test_ports)
    if missing:
        fail(f"{len(missing)} flops behind a macro output have no prediction, such as {names[missing[0]]}")
    stray = sorted(predicted - behind)
    if stray:
        fail(f"{len(stray)} predicted flops have no macro output in their input logic, such as {names[stray[0]]}")

    with open(path, "w") as handle:
        handle.write(f"captures {len(loads)}\n")
        for number, memory in enumerate(bypass.MEMORIES):
            handle.write(f"memory {number} {memory}\n")
        for capture, bits in enumerate(loads):
            for k, values in enumerate(bits):
                handle.write(f"load {capture} {k} {''.join(map(str, values))}\n")
        for capture, found in enumerate(expected):
            for (k, position), value, memory, bit in found:
                handle.write(f"expect {capture} {k} {position} {value} {bypass.MEMORIES.index(memory)} "
                             f"{-1 if bit is None else bit}\n")
    print(f"chains: {len(loads)} capture loads, {len(predicted)} flops predicted from the memory bypass, "
          f"{len(behind)} behind a macro output in the netlist, {len(test_ports)} of them in memory test ports")
    for memory in bypass.MEMORIES:
        captures = sum(memory in capture_folds for capture_folds in folds)
        print(f"chains: {memory} feeds {counts[memory]} predicted flops in {captures} captures")
    print("chains: every predicted flop, bypass bit and fold bit takes both values over the captures, "
          "and every two fold bits of a memory differ in one")


def main():
    usage = ("usage: chains.py flops DESCRIPTION NETLIST ORDER MODULE, chains.py patterns DESCRIPTION NETLIST OUT, "
             "chains.py misorder DESCRIPTION OUT POSITION, or chains.py swap|cut|open DESCRIPTION NETLIST OUT POSITION")
    if len(sys.argv) < 5:
        fail(usage)
    command = sys.argv[1]
    if command == "flops" and len(sys.argv) == 6:
        chains = read_description(sys.argv[2])
        _, cells = read_cells(sys.argv[3])
        write_flops(chains, cells, sys.argv[4], sys.argv[5])
    elif command == "patterns" and len(sys.argv) == 5:
        chains = read_description(sys.argv[2])
        _, cells = read_cells(sys.argv[3])
        write_patterns(chains, cells, sys.argv[4])
    elif command == "misorder" and len(sys.argv) == 5:
        misorder(sys.argv[2], sys.argv[3], int(sys.argv[4]))
    elif command in ("swap", "cut", "open") and len(sys.argv) == 6:
        chains = read_description(sys.argv[2])
        text, cells = read_cells(sys.argv[3])
        text, note = rewire(text, cells, chains, command, int(sys.argv[5]))
        with open(sys.argv[4], "w") as handle:
            handle.write(text)
        print(f"chains: {note} in {sys.argv[4]}")
    else:
        fail(usage)


if __name__ == "__main__":
    main()
