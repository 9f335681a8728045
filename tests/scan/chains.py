#!/usr/bin/env python3
"""Scan chains of a placed netlist."""

import re
import sys

CHAINS = 4
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT"}
SCAN_MUX = ".u_llr_tx.u_scan_mux"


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
        cells[name.strip()] = (master, pins, match.start(3), match.end(3))
    if not cells:
        fail(f"no cells in {path}")
    return text, cells


def index_nets(cells):
    loads = {}
    drivers = {}
    for name, (master, pins, _, _) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUTS:
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    return loads, drivers


def trace(cells, loads):
    # follow buffers and inverter pairs to the next scan input
    def next_scan_input(start):
        found = []
        pending = [(start, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                master, pins, _, _ = cells[name]
                if pin == "SCD" or (pin == "A1" and SCAN_MUX in name):
                    found.append((name, inversions))
                elif master.startswith("sg13g2_buf_") and pin == "A":
                    pending.extend((out, inversions) for out in pins["X"])
                elif master.startswith("sg13g2_inv_") and pin == "A":
                    pending.extend((out, inversions + 1) for out in pins["Y"])
        return found

    chains = []
    for k in range(CHAINS):
        pad = cells.get(f"u_pad_link_data_{k}")
        if pad is None or not pad[1].get("p2c"):
            fail(f"no pad u_pad_link_data_{k} with a core net")
        net = pad[1]["p2c"][0]
        flops = []
        visited = set()
        while True:
            found = next_scan_input(net)
            if len(found) != 1:
                fail(f"chain {k} after {len(flops)} flops: net {net} reaches {len(found)} scan inputs {found[:4]}")
            name, inversions = found[0]
            if inversions % 2:
                fail(f"chain {k} inverts before {name}")
            if SCAN_MUX in name:
                if not name.endswith(f"u_scan_mux{k}.u_cell"):
                    fail(f"chain {k} ends at {name}")
                break
            if name in visited:
                fail(f"chain {k} loops at {name}")
            visited.add(name)
            flops.append(name)
            outputs = cells[name][1].get("Q")
            if not outputs:
                fail(f"{name} drives no net from Q")
            net = outputs[0]
        chains.append(flops)
    return chains


def sram_fed(cells, drivers):
    # mark nets whose combinational fan-in reaches an SRAM output
    # Flops, pads and ties end the cone, so each mark covers the logic of one capture cycle.
    memo = {}
    busy = set()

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


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("trace", "swap", "cut", "open"):
        fail("usage: chains.py trace NETLIST ORDER, or chains.py swap|cut|open NETLIST OUT POSITION")
    command, netlist, out = sys.argv[1], sys.argv[2], sys.argv[3]
    text, cells = read_cells(netlist)
    loads, drivers = index_nets(cells)
    chains = trace(cells, loads)

    # write the order with the flops that capture an SRAM output
    if command == "trace":
        reaches = sram_fed(cells, drivers)
        marked = 0
        with open(out, "w") as handle:
            for k, flops in enumerate(chains):
                for position, name in enumerate(flops):
                    fed = int(any(reaches(net) for net in cells[name][1].get("D", [])))
                    marked += fed
                    handle.write(f"{k} {position} {fed} {name}\n")
        print("chains: lengths " + " ".join(str(len(flops)) for flops in chains))
        print(f"chains: {marked} flops capture logic fed by an SRAM output")
        return

    # rewire a copy, the later instance first, so that the earlier offsets stay valid
    # The open data input goes to a net that nothing drives, and the flop is the first at or
    # after the position in chain 3 that no SRAM output reaches.
    position = int(sys.argv[4])
    if command == "swap":
        first, second = chains[0][position], chains[1][position]
        edits = [(first, "SCD", cells[second][1]["SCD"][0]), (second, "SCD", cells[first][1]["SCD"][0])]
        note = f"swapped the scan inputs of {first} and {second}"
    elif command == "cut":
        first = chains[2][position]
        edits = [(first, "SCD", "1'b0")]
        note = f"tied the scan input of {first} low"
    else:
        reaches = sram_fed(cells, drivers)
        candidates = [name for name in chains[3][position:] if not any(reaches(net) for net in cells[name][1]["D"])]
        if not candidates:
            fail(f"no flop in chain 3 from {position} on is free of SRAM outputs")
        first = candidates[0]
        edits = [(first, "D", "scan_open_data")]
        note = f"left the data input of {first} open"
    for name, pin, net in sorted(edits, key=lambda edit: -cells[edit[0]][2]):
        master, pins, start, end = cells[name]
        pattern = r"\." + pin + r"\(\s*.*?\s*\)(?=\s*[,)]|\s*$)"
        body = re.sub(pattern, lambda _: f".{pin}({net} )", text[start:end], count=1, flags=re.S)
        text = text[:start] + body + text[end:]
    with open(out, "w") as handle:
        handle.write(text)
    print(f"chains: {note} in {out}")


if __name__ == "__main__":
    main()
