#!/usr/bin/env python3
# LLR port simultaneous switching estimate
import argparse
import os
import re
import sys

kit_lib = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_io", "lib")
corners = ["fast_1p32V_3p6V_m40C", "typ_1p2V_3p3V_25C", "slow_1p08V_3p0V_125C"]


def fail(text):
    print(f"sso: FAIL: {text}", flush=True)
    sys.exit(1)


def block(text, opener, name):
    match = re.search(opener + r"\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
    if not match:
        return None
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():index]
    return None


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\\"]+", text) if value]


def table(timing, kind, path):
    found = re.search(kind + r"\s*\(\s*\w+\s*\)\s*\{(.*?)\}", timing, re.S)
    if not found:
        fail(f"no {kind} table in {path}")
    body = found.group(1)
    try:
        index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body).group(1))
        index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body).group(1))
        values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    except AttributeError:
        fail(f"unreadable {kind} table in {path}")
    if len(values) != len(index_1) * len(index_2):
        fail(f"{kind} in {path} has {len(values)} values for a {len(index_1)} x {len(index_2)} table")
    return index_1, index_2, [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]


def lookup(grid, slew, load):
    index_1, index_2, rows = grid

    def bracket(axis, value):
        if not axis[0] <= value <= axis[-1]:
            fail(f"{value} lies outside the table's range {axis[0]} to {axis[-1]}")
        for low in range(len(axis) - 1):
            if axis[low] <= value <= axis[low + 1]:
                return low, (value - axis[low]) / (axis[low + 1] - axis[low])
        return len(axis) - 2, 1.0

    row, row_weight = bracket(index_1, slew)
    column, column_weight = bracket(index_2, load)
    low = rows[row][column] * (1 - column_weight) + rows[row][column + 1] * column_weight
    high = rows[row + 1][column] * (1 - column_weight) + rows[row + 1][column + 1] * column_weight
    return low * (1 - row_weight) + high * row_weight


def read_pad(path, cell):
    if not os.path.isfile(path):
        fail(f"no Liberty file {path}")
    with open(path) as channel:
        text = channel.read()
    for unit, expected in (("time_unit", "1ns"), ("capacitive_load_unit", "(1,pf)")):
        found = re.search(unit + r"\s*:?\s*\"?([^\";]+)\"?\s*;", text)
        if not found or found.group(1).replace(" ", "") != expected:
            fail(f"{path} does not give {unit} as {expected}")
    try:
        iovdd = float(re.search(r"voltage_map\s*\(\s*iovdd\s*,\s*([\d.]+)\s*\)", text).group(1))
        lower = float(re.search(r"slew_lower_threshold_pct_fall\s*:\s*([\d.]+)", text).group(1))
        upper = float(re.search(r"slew_upper_threshold_pct_fall\s*:\s*([\d.]+)", text).group(1))
        lower_rise = float(re.search(r"slew_lower_threshold_pct_rise\s*:\s*([\d.]+)", text).group(1))
        upper_rise = float(re.search(r"slew_upper_threshold_pct_rise\s*:\s*([\d.]+)", text).group(1))
    except AttributeError:
        fail(f"{path} lacks the iovdd voltage or the slew thresholds")
    cell_text = block(text, "cell", cell)
    if cell_text is None:
        fail(f"no cell {cell} in {path}")
    pin_text = block(cell_text, "pin", "pad")
    if pin_text is None:
        fail(f"no pin pad in {cell} of {path}")
    timing = block(pin_text, "timing", "")
    if timing is None or "related_pin : \"c2p\"" not in timing:
        fail(f"no c2p to pad arc in {cell} of {path}")
    return {
        "iovdd": iovdd,
        "fall_fraction": (upper - lower) / 100.0,
        "rise_fraction": (upper_rise - lower_rise) / 100.0,
        "fall_transition": table(timing, "fall_transition", path),
        "rise_transition": table(timing, "rise_transition", path),
        "cell_fall": table(timing, "cell_fall", path),
        "cell_rise": table(timing, "cell_rise", path),
    }


def read_east(pad_list):
    if not os.path.isfile(pad_list):
        fail(f"no pad list {pad_list}")
    with open(pad_list) as channel:
        text = channel.read()
    found = re.search(r"^East side\n-+\n(.*?)(?=^\w[\w ]* side\n-+\n|\Z)", text, re.S | re.M)
    if not found:
        fail(f"no east side in {pad_list}")
    pads = []
    for line in found.group(1).splitlines():
        if not line.strip() or line.startswith("=") or line.startswith("Ring"):
            continue
        row = re.match(r"(\d+)\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+(u_pad_\w+)\s+(sg13g2_IOPad\w+)\s", line)
        if not row:
            fail(f"unreadable east pad row in {pad_list}: {line.strip()}")
        pads.append({"ring": int(row.group(1)), "position": float(row.group(2)),
                     "instance": row.group(3), "cell": row.group(4)})
    if len(pads) != 17:
        fail(f"{len(pads)} pads on the east side of {pad_list}, expected 17")
    return pads


def shares(outputs, supplies):
    # A uniform rail between two supply pads divides an output's current between them in inverse
    # proportion to the distance. An output beyond the last pad of the side returns through it alone.
    load = {pad["instance"]: 0.0 for pad in supplies}
    for output in outputs:
        position = output["position"]
        below = [pad for pad in supplies if pad["position"] <= position]
        above = [pad for pad in supplies if pad["position"] > position]
        if not below or not above:
            nearest = min(supplies, key=lambda pad: abs(pad["position"] - position))
            load[nearest["instance"]] += 1.0
            continue
        low = max(below, key=lambda pad: pad["position"])
        high = min(above, key=lambda pad: pad["position"])
        span = high["position"] - low["position"]
        load[low["instance"]] += (high["position"] - position) / span
        load[high["instance"]] += (position - low["position"]) / span
    return load


parser = argparse.ArgumentParser(description="ground bounce of the LLR port from the pad Liberty")
parser.add_argument("--liberty-dir", default=kit_lib)
parser.add_argument("--pad-list", default="doc/pad_list.rst")
parser.add_argument("--cell", default="sg13g2_IOPadOut16mA")
parser.add_argument("--load-pf", type=float, default=10.0)
parser.add_argument("--input-slew-ns", type=float, default=0.2)
parser.add_argument("--inductance-nh", type=float, default=2.0,
                    help="bond wires and lead of one east I/O supply pad")
parser.add_argument("--vil", type=float, default=0.8)
parser.add_argument("--vol", type=float, default=0.4)
parser.add_argument("--vih", type=float, default=2.0)
parser.add_argument("--voh", type=float, default=2.4)
arguments = parser.parse_args()

# read the east side's outputs and I/O supply pads
east = read_east(arguments.pad_list)
outputs = [pad for pad in east if pad["cell"].startswith("sg13g2_IOPadOut")]
grounds = [pad for pad in east if pad["cell"] == "sg13g2_IOPadIOVss"]
powers = [pad for pad in east if pad["cell"] == "sg13g2_IOPadIOVdd"]
if not outputs or not grounds or not powers:
    fail(f"east side has {len(outputs)} outputs, {len(grounds)} IOVSS and {len(powers)} IOVDD pads")
print(f"sso: east side from {arguments.pad_list}: {len(outputs)} outputs, {len(grounds)} IOVSS, "
      f"{len(powers)} IOVDD pads")
print(f"sso: output cell {arguments.cell}")
print(f"sso: load {arguments.load_pf} pF, input slew {arguments.input_slew_ns} ns, "
      f"{arguments.inductance_nh} nH per supply pad")

# share the outputs among the supply pads
loads = {}
for supply, pads in (("IOVSS", grounds), ("IOVDD", powers)):
    loads[supply] = shares(outputs, pads)
    for pad in pads:
        print(f"sso: {supply} {pad['instance']} (ring {pad['ring']}, {pad['position']:.0f} um) "
              f"returns {loads[supply][pad['instance']]:.2f} outputs")

# margins at the board's receiver
low_margin = arguments.vil - arguments.vol
high_margin = arguments.voh - arguments.vih
print(f"sso: receiver margins (assumed 3.3 V LVCMOS): low {low_margin:.2f} V, high {high_margin:.2f} V")

# estimate each corner
# The output current is taken as a triangle over the full swing, which gives the peak
# di/dt = 4 C V / t^2, where t is the Liberty transition scaled from its thresholds to 0-100%.
worst = 0.0
limit = float("inf")
print(f"{'corner':24} {'edge':4} {'slew ns':>8} {'delay ns':>9} {'full ns':>8} {'peak mA':>8} "
      f"{'mA/ns':>7} {'total A/ns':>10} {'worst pad':>20} {'outputs':>7} {'bounce V':>8} {'margin V':>8}")
for corner in corners:
    pad = read_pad(os.path.join(arguments.liberty_dir, f"sg13g2_io_{corner}.lib"), arguments.cell)
    for edge, supply, margin in (("fall", "IOVSS", low_margin), ("rise", "IOVDD", high_margin)):
        slew = lookup(pad[f"{edge}_transition"], arguments.input_slew_ns, arguments.load_pf)
        delay = lookup(pad[f"cell_{edge}"], arguments.input_slew_ns, arguments.load_pf)
        full = slew / pad[f"{edge}_fraction"]
        charge = arguments.load_pf * 1e-12 * pad["iovdd"]
        peak = 2 * charge / (full * 1e-9)
        slope = 4 * charge / (full * 1e-9) ** 2
        total = len(outputs) * slope
        name, share = max(loads[supply].items(), key=lambda item: item[1])
        bounce = arguments.inductance_nh * 1e-9 * share * slope
        worst = max(worst, bounce / margin)
        limit = min(limit, margin / (share * slope) * 1e9)
        print(f"{corner:24} {edge:4} {slew:8.3f} {delay:9.3f} {full:8.3f} {peak * 1e3:8.1f} "
              f"{slope * 1e-6:7.1f} {total * 1e-9:10.3f} {name:>20} {share:7.2f} {bounce:8.3f} {margin:8.2f}")

# judge the worst corner
print(f"sso: worst bounce is {worst:.2f} of the receiver margin at {arguments.inductance_nh} nH per supply pad")
print(f"sso: the port stays within the margin up to {limit:.2f} nH per east I/O supply pad")
if worst > 1.0:
    fail(f"ground bounce exceeds the receiver margin by {worst - 1.0:.0%}")
print("sso: within the margin")
