#!/usr/bin/env python3
"""Scan description of the routed chip."""

import fnmatch
import hashlib
import re
import sys
import tomllib
from pathlib import Path

DESIGN = "demod_chip"
CHAINS = 4
MODES = ("shift", "capture")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT"}
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
SCAN_MUX = "u_core.u_llr_tx.u_scan_mux"
# The capture constraints time scan_en as an input, since it changes on both sides of the capture
# edge, so its level at each mode's clock edges is given here.
SCAN_ENABLE = "scan_en"
SCAN_ENABLE_LEVEL = {"shift": 1, "capture": 0}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def fail(message):
    print(f"scan-description: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# netlist
def read_netlist(path):
    text = Path(path).read_text()
    ports = {}
    for direction, high, low, name in DECLARATION.findall(text):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master == "module":
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            nets = [plain(one.strip()) for one in net.strip("{} ").split(",") if one.strip()]
            if nets:
                pins[pin] = nets[0] if len(nets) == 1 else nets
        cells[plain(name)] = (master, pins)
    if not cells or not ports:
        fail(f"no cells or ports in {path}")
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets if isinstance(nets, list) else [nets]:
                if pin in OUTPUTS:
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    return ports, cells, drivers, loads


def on_scan_enable(net, cells, drivers):
    # trace a select net back through buffers and inverter pairs to the scan_en pad
    inversions = 0
    for _ in range(100):
        if net not in drivers:
            return False
        name, _ = drivers[net]
        master, pins = cells[name]
        if master.startswith("sg13g2_IOPad"):
            return pins.get("pad") == "scan_en" and inversions % 2 == 0
        if master.startswith("sg13g2_inv_"):
            inversions += 1
        elif not master.startswith(BUFFERS):
            return False
        net = pins["A"]
    return False


def spliced_flop(mux, cells, loads):
    # follow a scan multiplexer's output through buffers to the data input of a plain flop
    net = cells[mux][1]["X"]
    for _ in range(100):
        users = loads.get(net, [])
        if len(users) != 1:
            break
        name, pin = users[0]
        master, pins = cells[name]
        if master.startswith("sg13g2_df") and pin == "D" and "SCD" not in pins:
            return name
        if not (master.startswith(BUFFERS) and pin == "A"):
            break
        net = pins["X"]
    fail(f"{mux} selects scan data on scan_en but drives no plain flop's D alone")


def trace_chain(k, cells, drivers, loads, spliced):
    # follow buffers and inverter pairs from the scan-in pad to the next scan input
    # A functional ECO can splice a plain flop into a chain through a multiplexer whose select is
    # scan_en, with the scan data on A1. Such a flop counts as a chain flop, and spliced maps it to
    # the multiplexer.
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
                master, pins = cells[name]
                if pin == "SCD" or (pin == "A1" and name.startswith(SCAN_MUX)):
                    found.append((name, inversions))
                elif pin == "A1" and master.startswith("sg13g2_mux2") and on_scan_enable(pins.get("S"), cells, drivers):
                    flop = spliced_flop(name, cells, loads)
                    spliced[flop] = name
                    found.append((flop, inversions))
                elif master.startswith(BUFFERS) and pin == "A":
                    pending.append((pins["X"], inversions))
                elif master.startswith("sg13g2_inv_") and pin == "A":
                    pending.append((pins["Y"], inversions + 1))
        return found

    pad = cells.get(f"u_pad_link_data_{k}")
    if pad is None or "p2c" not in pad[1]:
        fail(f"no scan-in pad u_pad_link_data_{k}")
    net = pad[1]["p2c"]
    flops = []
    while True:
        found = next_scan_input(net)
        if len(found) != 1:
            fail(f"chain {k} after {len(flops)} flops: net {net} reaches {len(found)} scan inputs")
        name, inversions = found[0]
        if inversions % 2:
            fail(f"chain {k} inverts before {name}")
        if name.startswith(SCAN_MUX):
            return (pad[1]["pad"], f"u_pad_link_data_{k}"), name, flops
        if name in flops:
            fail(f"chain {k} loops at {name}")
        flops.append(name)
        if "Q" not in cells[name][1]:
            fail(f"{name} drives no net from Q")
        net = cells[name][1]["Q"]


def scan_out_port(mux, cells, loads):
    # follow the multiplexer's output through buffers and inverter pairs to the pad
    net = cells[mux][1]["X"]
    inversions = 0
    for _ in range(100):
        users = loads.get(net, [])
        if len(users) != 1:
            break
        name, pin = users[0]
        master, pins = cells[name]
        if master.startswith("sg13g2_IOPad") and pin == "c2p" and inversions % 2 == 0:
            return pins["pad"], name
        if master.startswith(BUFFERS) and pin == "A":
            net = pins["X"]
        elif master.startswith("sg13g2_inv_") and pin == "A":
            net = pins["Y"]
            inversions += 1
        else:
            break
    fail(f"{mux} reaches no output pad through buffers and inverter pairs")


def clock_port(flop, cells, drivers):
    # trace the clock back through buffers, clock gates and the functional input of the test multiplexers
    net = cells[flop][1].get("CLK")
    for _ in range(100):
        if net not in drivers:
            fail(f"clock net {net} of {flop} has no driver")
        name, _ = drivers[net]
        master, pins = cells[name]
        if master.startswith("sg13g2_IOPad"):
            return pins["pad"]
        if master.startswith("sg13g2_slgcp"):
            net = pins["CLK"]
        elif master.startswith("sg13g2_mux2"):
            net = pins["A0"]
        elif master.startswith((*BUFFERS, "sg13g2_inv_")):
            net = pins["A"]
        else:
            fail(f"the clock of {flop} comes from {name} ({master})")
    fail(f"the clock of {flop} is no pad within 100 cells")


def words(text):
    # split a Tcl command into words, keeping braces and brackets whole
    result = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] in "{[":
            close = {"{": "}", "[": "]"}[text[index]]
            depth = 0
            for end in range(index, len(text)):
                depth += (text[end] == text[index]) - (text[end] == close)
                if depth == 0:
                    break
            else:
                raise ValueError("unbalanced " + text[index])
            result.append(text[index:end + 1])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            result.append(text[index:end])
            index = end
    return result


def port_pattern(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")


def objects(word, variables, ports):
    # resolve [get_ports ...], [get_clocks ...], [all_inputs] and $variable
    if word.startswith("$"):
        return variables[word[1:]]
    match = re.fullmatch(r"\[(get_ports|get_clocks|all_inputs)\s*(.*)\]", word, re.S)
    if not match:
        raise ValueError(f"cannot read {word}")
    command, argument = match.groups()
    if command == "all_inputs":
        return [name for name, direction in ports.items() if direction == "input"]
    names = argument.strip().strip("{}").split()
    if command == "get_clocks":
        return names
    found = [port for name in names for port in ports if port_pattern(name).match(port)]
    if not found:
        raise ValueError(f"{word} names no port")
    return found


def read_sdc(path, ports):
    mode = {"pins": {}, "clocks": {}, "uncertainty": {}, "input": {}, "output": {}, "load": {}, "driver": {},
            "generated": {}}
    variables = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        try:
            command, *arguments = words(line)
            options = {}
            rest = []
            index = 0
            while index < len(arguments):
                word = arguments[index]
                if re.fullmatch(r"-(name|period|clock|source|divide_by|lib_cell|pin|setup|hold)", word):
                    options[word[1:]] = arguments[index + 1]
                    index += 2
                elif re.fullmatch(r"-(max|min|early|late|cell_delay|net_delay)", word):
                    options[word[1:]] = True
                    index += 1
                else:
                    rest.append(word)
                    index += 1
            if command == "set":
                variables[rest[0]] = objects(rest[1], variables, ports)
            elif command == "create_clock":
                mode["clocks"][options["name"]] = (float(options["period"]), objects(rest[0], variables, ports))
            elif command == "create_generated_clock":
                source = objects(options["source"], variables, ports)
                mode["generated"][options["name"]] = (source, options["divide_by"], objects(rest[0], variables, ports))
            elif command == "set_clock_uncertainty":
                side = "setup" if "setup" in options else "hold"
                value = options.get("setup", options.get("hold"))
                for clock in objects(rest[0], variables, ports):
                    mode["uncertainty"].setdefault(clock, {})[side] = float(value)
            elif command == "set_timing_derate":
                continue
            elif command == "set_case_analysis":
                for port in objects(rest[1], variables, ports):
                    mode["pins"][port] = int(rest[0])
            elif command == "set_driving_cell":
                for port in objects(rest[0], variables, ports):
                    mode["driver"][port] = options["lib_cell"]
            elif command == "set_load":
                for port in objects(rest[1], variables, ports):
                    mode["load"][port] = float(rest[0])
            elif command in ("set_input_delay", "set_output_delay"):
                kind = command.split("_")[1]
                side = "max" if "max" in options else "min"
                for port in objects(rest[1], variables, ports):
                    entry = mode[kind].setdefault(port, {"clock": options["clock"]})
                    entry[side] = float(rest[0])
            else:
                raise ValueError(f"no reading for {command}")
        except (ValueError, KeyError, IndexError) as error:
            fail(f"{path}:{number}: {error}: {line}")
    return mode


def read_config(path, found=None):
    # gather the timing entries of a sign-off configuration and its includes
    found = found if found is not None else {"port": [], "clock": []}
    if not Path(path).is_file():
        fail(f"no {path}")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        read_config(include, found)
    for kind in ("port", "clock"):
        found[kind].extend(config.get("timing", {}).get(kind, []))
    return found


def compare_budgets(mode_name, mode, config, ports):
    # hold the SDC's tester budgets against sign-off's port and clock entries
    problems = []
    for entry in config["port"]:
        if mode_name not in entry.get("modes", []):
            continue
        matched = [port for port in ports for pattern in entry["name"] if fnmatch.fnmatchcase(port, pattern)]
        if not matched:
            problems.append(f"{entry['name']} names no port")
        for port in matched:
            for key, kind in (("input_ns", "input"), ("output_ns", "output")):
                if key not in entry:
                    continue
                delay = mode[kind].get(port)
                if delay is None and port in mode["pins"]:
                    continue
                if delay is None or [delay.get("min"), delay.get("max")] != entry[key]:
                    problems.append(f"{port} {key} {entry[key]}, the SDC {delay}")
            if "load_ff" in entry and abs(mode["load"].get(port, -1) * 1000 - entry["load_ff"]) > 1e-6:
                problems.append(f"{port} load {entry['load_ff']} fF, the SDC {mode['load'].get(port)} pF")
            if "driver" in entry and mode["driver"].get(port) != entry["driver"]:
                problems.append(f"{port} driver {entry['driver']}, the SDC {mode['driver'].get(port)}")
    for entry in config["clock"]:
        if mode_name not in entry.get("modes", []):
            continue
        for clock in entry["name"]:
            period = mode["clocks"].get(clock, (None,))[0]
            if clock in mode["generated"]:
                period = mode["clocks"][mode["generated"][clock][0][0]][0]
            uncertainty = mode["uncertainty"].get(clock, {})
            if period != entry["period_ns"] or [uncertainty.get("hold"), uncertainty.get("setup")] != entry["uncertainty_ns"]:
                problems.append(f"clock {clock} {entry['period_ns']} ns {entry['uncertainty_ns']}, the SDC {period} ns {uncertainty}")
    if problems:
        fail(f"the {mode_name} SDC and the sign-off configuration disagree: " + "; ".join(problems[:5]))


def main():
    arguments = sys.argv[1:]
    if len(arguments) not in (3, 4):
        fail("usage: scan_description.py NETLIST CONFIG OUTPUT [CONSTRAINTS]")
    netlist, config_path, output = arguments[:3]
    constraints = arguments[3] if len(arguments) == 4 else "constraints"
    ports, cells, drivers, loads = read_netlist(netlist)
    print(f"scan-description: read {len(cells)} cells and {len(ports)} ports from {netlist}")

    # read the test modes
    config = read_config(config_path)
    modes = {}
    for name in MODES:
        sdc = f"{constraints}/demod_{name}.sdc"
        modes[name] = read_sdc(sdc, ports)
        compare_budgets(name, modes[name], config, ports)
        held = modes[name]["pins"].get(SCAN_ENABLE)
        if held is None and SCAN_ENABLE not in modes[name]["input"]:
            fail(f"{sdc} neither holds nor times {SCAN_ENABLE}")
        if held is not None and held != SCAN_ENABLE_LEVEL[name]:
            fail(f"{sdc} holds {SCAN_ENABLE} at {held}, not {SCAN_ENABLE_LEVEL[name]}")
        modes[name]["pins"][SCAN_ENABLE] = SCAN_ENABLE_LEVEL[name]
        print(f"scan-description: {sdc} agrees with the port and clock entries of {config_path}")

    # trace the chains
    chains = []
    spliced = {}
    for k in range(CHAINS):
        scan_in, mux, flops = trace_chain(k, cells, drivers, loads, spliced)
        scan_out = scan_out_port(mux, cells, loads)
        chains.append((scan_in, scan_out, flops))
        print(f"scan-description: chain {k} from {scan_in[0]} to {scan_out[0]}, {len(flops)} flops")
    scan_flops = {name for name, (master, pins) in cells.items() if "SCD" in pins}
    on_chains = {name for _, _, flops in chains for name in flops}
    if scan_flops != on_chains - set(spliced):
        fail(f"{len(scan_flops - on_chains)} scan flops are on no chain")

    # keep the spare flops off the chains unless spliced in
    # Spare flops are the only flops without a scan input. A chain passes through one only where a
    # multiplexer on scan_en splices it in.
    plain_flops = {name for name, (master, pins) in cells.items() if master.startswith("sg13g2_df") and "SCD" not in pins}
    spare_flops = {name for name in plain_flops if name.startswith("spare_")}
    if plain_flops != spare_flops:
        fail(f"{len(plain_flops - spare_flops)} flops without a scan input are no spares, such as {min(plain_flops - spare_flops)}")
    spares_on_chains = {name for name in on_chains if name.startswith("spare_")} - set(spliced)
    if spares_on_chains:
        fail(f"{len(spares_on_chains)} spare cells are on a chain, such as {min(spares_on_chains)}")
    if spliced:
        print(f"scan-description: {len(spare_flops)} spare flops, {len(spliced)} of them spliced into the chains: "
              + ", ".join(f"{flop} through {mux}" for flop, mux in sorted(spliced.items())))
    else:
        print(f"scan-description: {len(spare_flops)} spare flops, none on a chain")

    # write the description
    digest = hashlib.sha256(Path(netlist).read_bytes()).hexdigest()
    lines = [
        f"# Scan description of {DESIGN}",
        f"# Generated by flow/scan_description.py from {netlist}. Do not edit.",
        f"design {DESIGN}",
        f"netlist {netlist} {digest}",
    ]
    for name, mode in modes.items():
        for port, value in mode["pins"].items():
            lines.append(f"mode {name} pin {port} {value}")
        for clock, (period, clock_ports) in mode["clocks"].items():
            uncertainty = mode["uncertainty"].get(clock, {})
            lines.append(f"mode {name} clock {clock} port {clock_ports[0]} period {period:g} "
                         f"setup {uncertainty.get('setup', 0):g} hold {uncertainty.get('hold', 0):g}")
        for clock, (source, divide, clock_ports) in mode["generated"].items():
            lines.append(f"mode {name} forwarded {clock} port {clock_ports[0]} from {source[0]} divide {divide}")
        for kind in ("input", "output"):
            for port in sorted(mode[kind]):
                delay = mode[kind][port]
                lines.append(f"mode {name} {kind} {port} clock {delay['clock']} min {delay['min']:g} max {delay['max']:g}")
    for k, (scan_in, scan_out, flops) in enumerate(chains):
        lines.append(f"chain {k} in {scan_in[0]} pad {scan_in[1]} out {scan_out[0]} pad {scan_out[1]} length {len(flops)}")
    for k, (_, _, flops) in enumerate(chains):
        for position, name in enumerate(flops):
            master, pins = cells[name]
            lines.append(f"flop {k} {position} {name} {master} {clock_port(name, cells, drivers)} known")
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"scan-description: wrote {output}, {len(on_chains)} flops, none masked in capture")


if __name__ == "__main__":
    main()
