#!/usr/bin/env python3
"""Power record tables"""
import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
MACRO = re.compile(r"RM_IHPSG13")
PAD = re.compile(r"sg13g2_(IOPad|Corner|Filler\d)|bondpad")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)")
CLOCK_MUX = re.compile(r"sg13g2_mux2")
CLOCK_PINS = {"CLK", "A_CLK", "A_BIST_CLK"}
BEGIN = ".. Tables written by make power-record (flow/power_summary.py) from here to the end marker."
END = ".. End of the tables written by make power-record."
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]
CLASSES = ["sequential", "clock tree", "combinational", "macros", "pads"]


def fail(message):
    print(f"power: FAIL {message}")
    sys.exit(1)


def unit_of(name):
    """Unit under u_core that an instance name places it in, or None for a name of no unit."""
    parts = name.split(".")
    if parts[0] == "u_core":
        return parts[1] if len(parts) > 2 else "u_core"
    if name.startswith(("u_pad_", "IO_")):
        return "pad ring"
    if name.startswith("spare_"):
        return "spare cells"
    return None


def read_groups(path):
    groups = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] in GROUPS + ["Total"]:
            groups[fields[0]] = [float(value) for value in fields[1:5]]
    missing = [group for group in GROUPS + ["Total"] if group not in groups]
    if missing:
        fail(f"{path} has no row for {', '.join(missing)}")
    return groups


def read_instances(path):
    instances = {}
    with open(path) as table:
        if not next(table).startswith("instance\tcell"):
            fail(f"{path} has no header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields")
            instances[fields[0]] = (fields[1], *map(float, fields[2:]))
    return instances


def read_connections(path):
    pins = collections.defaultdict(dict)
    drivers = {}
    cells = {}
    with open(path) as table:
        next(table)
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path} line {number} has {len(fields)} fields")
            instance, cell, pin, direction, net = fields
            instance = instance.replace("\\", "")
            cells[instance] = cell
            pins[instance][pin] = (direction, net)
            driving = direction == "OUTPUT" and cell != "port" or direction == "INPUT" and cell == "port"
            if driving:
                drivers[net] = (instance, pin)
    return cells, pins, drivers


def read_activity(path, scope="dut"):
    """Toggle count and time at 1 of each pin of every instance below the scope."""
    activity = {}
    duration = None
    stack = []
    entry = re.compile(r"\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)")
    with open(path) as saif:
        for line in saif:
            stripped = line.strip()
            if stripped.startswith("(DURATION"):
                duration = int(stripped.split()[1].rstrip(")"))
            elif stripped == ")":
                stack.pop()
            elif stripped.count("(") > stripped.count(")"):
                stack.append(stripped[1:].split(None, 1)[-1])
            elif len(stack) == 6 and stack[3] == scope and stack[5] == "NET":
                match = entry.match(line)
                if not match:
                    fail(f"{path}: unread line {stripped}")
                activity.setdefault(stack[4], {})[match.group(1).replace("\\", "")] = \
                    (int(match.group(4)), int(match.group(3)))
    if not duration:
        fail(f"{path} gives no duration")
    if not activity:
        fail(f"{path} holds no instance below {scope}")
    return activity, duration


def trace_clock(net, drivers, cells, pins, memo, clock_tree):
    """Nearest clock gate and root of a clock net, marking the cells on the way."""
    walked = []
    while net not in memo:
        instance = drivers.get(net, (None, None))[0]
        cell = cells.get(instance, "")
        if instance is None or cell == "port":
            memo[net] = (None, instance or "undriven")
        elif CLOCK_GATE.match(cell):
            walked.append((net, instance))
            clock_tree.add(instance)
            net = pins[instance]["CLK"][1]
        elif PASS_THROUGH.match(cell) or CLOCK_MUX.match(cell):
            walked.append((net, None))
            clock_tree.add(instance)
            net = pins[instance]["A0" if CLOCK_MUX.match(cell) else "A"][1]
        else:
            memo[net] = (None, instance)

    # fill the nets on the way from the root back to the start
    gate, root = memo[net]
    for walked_net, walked_gate in reversed(walked):
        gate = walked_gate or gate
        memo[walked_net] = (gate, root)
    return gate, root


def register_group(name):
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(headers, rows):
    """A grid table, which docutils parses whatever the cells hold."""
    columns = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in columns) for index in range(len(headers))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    lines = [rule]
    for number, row in enumerate(columns):
        lines.append("| " + " | ".join(cell.ljust(width) for cell, width in zip(row, widths)) + " |")
        lines.append(rule.replace("-", "=") if number == 0 else rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    # read the power, the connections and the activity
    groups = read_groups(f"{options.reports}/power.txt")
    instances = read_instances(f"{options.reports}/instances.tsv")
    cells, pins, drivers = read_connections(f"{options.reports}/connections.tsv")
    activity, duration = read_activity(options.activity)
    what_if = read_groups(f"{options.reports}/power_llr_4ma.txt")
    print(f"power: {len(instances)} instances, {len(cells)} connected, {len(activity)} with activity over "
          f"{duration / 1e6:.3f} us")
    core_cycles = activity["u_pad_core_clk"]["p2c"][0] / 2
    if core_cycles == 0:
        fail("core_clk never toggled in the workload run")

    # trace every clock pin to its nearest clock gate and its root
    clock_tree = set()
    memo = {}
    behind = {}
    for instance, cell in cells.items():
        if SEQUENTIAL.match(cell) or MACRO.match(cell) or CLOCK_GATE.match(cell):
            for pin in CLOCK_PINS & pins[instance].keys():
                gate, root = trace_clock(pins[instance][pin][1], drivers, cells, pins, memo, clock_tree)
                if SEQUENTIAL.match(cell):
                    behind[instance] = (gate, root)
    print(f"power: traced {len(behind)} registers, {len(clock_tree)} clock tree cells")

    # give each cell with no unit in its name the unit of the nearest named cells that it feeds
    # A cell that feeds several units at the same depth takes the one with the most pins there.
    units = {name: unit_of(name) for name in cells}
    frontier = [name for name, unit in units.items() if unit]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for direction, net in pins[name].values():
                if direction != "INPUT" or net not in drivers:
                    continue
                driver = drivers[net][0]
                if cells.get(driver) != "port" and units.get(driver) is None:
                    votes[driver][units[name]] += 1
        for driver, count in votes.items():
            units[driver] = min(count, key=lambda unit: (-count[unit], unit))
        frontier = sorted(votes)
    print(f"power: {sum(1 for unit in units.values() if unit is None)} connected cells feed no named cell")

    # sum each unit's power by class
    by_unit = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if MACRO.match(cell):
            kind = "macros"
        elif PAD.match(cell):
            kind = "pads"
        elif name in clock_tree or CLOCK_GATE.match(cell):
            kind = "clock tree"
        elif SEQUENTIAL.match(cell):
            kind = "sequential"
        else:
            kind = "combinational"
        unit = units.get(name) or unit_of(name) or ("physical cells" if name not in cells else "no unit")
        by_unit[unit][kind] += total
    unit_total = sum(sum(counter.values()) for counter in by_unit.values())

    # clock gates: the flops behind each, and the share of core cycles it passes
    gate_rows = []
    gate_flops = collections.defaultdict(list)
    for flop, (gate, root) in behind.items():
        if gate:
            gate_flops[gate].append(flop)
    for gate in sorted(name for name, cell in cells.items() if CLOCK_GATE.match(cell)):
        pulses = activity.get(gate, {})
        if "GCLK" not in pulses or "CLK" not in pulses:
            fail(f"no activity for clock gate {gate}")
        share = pulses["GCLK"][0] / pulses["CLK"][0] if pulses["CLK"][0] else 0.0
        flops = gate_flops.get(gate, [])
        flop_power = sum(instances[flop][4] for flop in flops)
        gate_rows.append((gate, unit_of(gate) or "none", len(flops), f"{100 * share:.1f}",
                          milliwatts(flop_power + instances[gate][4])))

    # flops that no gate holds, by unit, and the groups that a new gate could take
    ungated = collections.defaultdict(list)
    all_flops = collections.Counter()
    for flop, (gate, root) in behind.items():
        unit = unit_of(flop) or "no unit"
        all_flops[unit] += 1
        if not gate:
            ungated[unit].append(flop)
    gate_cost = sum(instances[row[0]][4] for row in gate_rows) / max(len(gate_rows), 1)
    candidates = collections.defaultdict(list)
    for unit, flops in ungated.items():
        for flop in flops:
            if behind[flop][1] == "u_pad_core_clk":
                candidates[register_group(flop)].append(flop)
    savings = []
    for group, flops in candidates.items():
        if len(flops) < 4:
            continue
        toggles = max(activity.get(flop, {}).get("Q", (0, 0))[0] for flop in flops) / core_cycles
        enable = min(1.0, 1.5 * toggles)
        internal = sum(instances[flop][1] for flop in flops)
        saving = (1.0 - enable) * internal - gate_cost
        if saving > 0:
            savings.append((saving, group, len(flops), toggles, enable))
    savings.sort(reverse=True)

    # SRAM enables and the LLR pads
    macro_rows = []
    for name, cell in sorted(cells.items()):
        if MACRO.match(cell):
            pulses = activity.get(name, {})
            share = {pin: pulses.get(pin, (0, 0))[1] / duration for pin in ("A_MEN", "A_REN", "A_WEN")}
            idle = max(0.0, share["A_MEN"] - share["A_REN"] - share["A_WEN"])
            macro_rows.append((name, cell.replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", ""),
                               f"{100 * share['A_MEN']:.1f}", f"{100 * share['A_REN']:.1f}",
                               f"{100 * share['A_WEN']:.1f}", f"{100 * idle:.1f}", milliwatts(instances[name][4])))
    pad_rows = []
    llr_pads = sorted(name for name in cells if name.startswith("u_pad_llr"))
    for name in llr_pads:
        cell, internal, switching, leakage, total = instances[name]
        toggles = activity.get(name, {}).get("c2p", (0, 0))[0] / core_cycles
        pad_rows.append((name, cell, f"{toggles:.3f}", milliwatts(internal), milliwatts(switching), milliwatts(total)))
    llr_total = sum(instances[name][4] for name in llr_pads)

    # savings by measure
    top_groups = savings[:20]
    gating_saving = sum(row[0] for row in savings)
    pad_saving = groups["Pad"][3] - what_if["Pad"][3]
    valid_share = activity.get("u_pad_llr_valid", {}).get("c2p", (0, 0))[1] / duration
    clock_saving = (1.0 - valid_share) * instances["u_pad_llr_clk"][4]
    total = groups["Total"][3]
    measures = [
        ("Clock gates on the ungated register groups of four flops or more", len(savings), gating_saving),
        ("Gating idle SRAM enables", len(macro_rows), 0.0),
        ("4 mA pads for the LLR data, valid and block start outputs", len(llr_pads) - 1, pad_saving),
    ]
    interface_measure = ("Forwarded clock stopped while llr_valid is low", 1, clock_saving)

    # write the tables
    lines = [
        BEGIN,
        "",
        f"These tables come from run {options.run} on layout {options.layout}: the testbench's workload run on "
        f"the finished netlist, {duration / 1e6:.1f} us or {core_cycles:,.0f} core clock cycles, at the typical "
        f"corner with the extracted parasitics. report_power gives {milliwatts(total)} mW.",
        "",
        "Power by group",
        "~~~~~~~~~~~~~~",
        "",
        "The groups are report_power's own (mW).",
        "",
        table(["Group", "Internal", "Switching", "Leakage", "Total", "Share"],
              [(group, *map(milliwatts, groups[group][:4]), f"{100 * groups[group][3] / total:.1f}%")
               for group in GROUPS + ["Total"]]),
        "",
        "Power by unit",
        "~~~~~~~~~~~~~",
        "",
        "A cell is counted in the unit that its name places it in under ``u_core``. A cell without one "
        "(synthesis and repair cells, clock buffers) is counted in the unit of the nearest named cell that its "
        "output reaches. The clock tree holds the clock gates and every buffer, inverter and clock multiplexer "
        "between a clock pin and its pad (mW).",
        "",
        table(["Unit"] + [kind.capitalize() for kind in CLASSES] + ["Total"],
              [(unit, *(milliwatts(by_unit[unit][kind]) for kind in CLASSES), milliwatts(sum(by_unit[unit].values())))
               for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values()))]
              + [("Total", *(milliwatts(sum(by_unit[unit][kind] for unit in by_unit)) for kind in CLASSES),
                  milliwatts(unit_total))]),
        "",
        "Clock gates",
        "~~~~~~~~~~~",
        "",
        "The enable share is the share of core clock pulses that a gate passed. The power is that of the gate "
        "and the flops behind it (mW).",
        "",
        table(["Clock gate", "Unit", "Flops", "Enabled (%)", "Power"], gate_rows),
        "",
        "Flops that no gate holds",
        "~~~~~~~~~~~~~~~~~~~~~~~~",
        "",
        table(["Unit", "Flops", "Ungated", "Ungated power (mW)"],
              [(unit, all_flops[unit], len(ungated[unit]),
                milliwatts(sum(instances[flop][4] for flop in ungated[unit])))
               for unit in sorted(all_flops, key=lambda name: -len(ungated[name]))]
              + [("Total", sum(all_flops.values()), sum(len(flops) for flops in ungated.values()),
                  milliwatts(sum(instances[flop][4] for flops in ungated.values() for flop in flops)))]),
        "",
        "SRAM macros",
        "~~~~~~~~~~~",
        "",
        "The shares are of the workload's time with each enable high. Idle enabled is the share of A_MEN "
        "beyond A_REN and A_WEN together, the most that the macro can be enabled with neither a read nor a write.",
        "",
        table(["Macro", "Size", "A_MEN (%)", "A_REN (%)", "A_WEN (%)", "Idle enabled (%)", "Power (mW)"], macro_rows),
        "",
        "LLR pads",
        "~~~~~~~~",
        "",
        f"Toggles are counted per core clock cycle at the pad's core input. The eleven pads take {milliwatts(llr_total)} mW.",
        "",
        table(["Pad", "Cell", "Toggles", "Internal (mW)", "Switching (mW)", "Total (mW)"], pad_rows),
        "",
        "Register groups for new clock gates",
        "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~",
        "",
        "The twenty ungated groups on the core clock with the largest estimated saving. The toggle share is the "
        "most that any flop of the group toggles per cycle.",
        "",
        table(["Register group", "Flops", "Toggles", "Assumed enable", "Saving (mW)"],
              [(group, count, f"{toggles:.3f}", f"{enable:.3f}", milliwatts(saving))
               for saving, group, count, toggles, enable in top_groups]),
        "",
        "Estimated savings",
        "~~~~~~~~~~~~~~~~~",
        "",
        table(["Measure", "Count", "Saving (mW)", "Share of total"],
              [(measure, count, milliwatts(saving), f"{100 * saving / total:.1f}%") for measure, count, saving in measures]
              + [("The three above", "", milliwatts(sum(row[2] for row in measures)),
                  f"{100 * sum(row[2] for row in measures) / total:.1f}%")]
              + [(interface_measure[0], interface_measure[1], milliwatts(clock_saving),
                  f"{100 * clock_saving / total:.1f}%")]),
        "",
        f"llr_valid is high for {100 * valid_share:.1f}% of the workload. The proposed target for the next "
        f"release is {milliwatts(total - sum(row[2] for row in measures))} mW, this layout's power less the three "
        "savings within the present interface.",
        "",
        END,
    ]

    # replace the tables between the markers of the record
    try:
        record = open(options.output).read()
    except OSError as error:
        fail(f"cannot read {options.output}: {error}")
    if record.count(BEGIN) != 1 or record.count(END) != 1:
        fail(f"{options.output} needs one line each of '{BEGIN}' and '{END}'")
    head, rest = record.split(BEGIN)
    tail = rest.split(END)[1]
    with open(options.output, "w") as output:
        output.write(head + "\n".join(lines) + tail)
    print(f"power: {options.layout}, run {options.run}: {milliwatts(total)} mW, units sum to {milliwatts(unit_total)} mW")
    for measure, count, saving in measures + [interface_measure]:
        print(f"power: {measure}: {milliwatts(saving)} mW")
    print(f"power: wrote {options.output}")


if __name__ == "__main__":
    main()
