#!/usr/bin/env python3
"""File check of the hand-off views against the signed-off run."""

import hashlib
import json
import os
import re
import sys
from pathlib import Path

DESIGN = "demod_chip"
CORNERS = {"slow_1p08V_125C": ("1.12", 1.08), "fast_1p32V_m40C": ("0.88", 1.32)}
MODES = ("func", "shift", "capture")
BUILD = Path(os.environ.get("VIEWS_BUILD", "build/flow"))
DATABASE = BUILD / "finish" / "demod_chip.odb"
GDS = BUILD / "gds" / "demod_chip.gds"

failures = 0


def check(ok, message):
    global failures
    print(f"views: {'ok,' if ok else 'FAIL'} {message}")
    failures += not ok


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def spef_lines(path):
    with open(path) as handle:
        for line in handle:
            if not line.startswith("*DATE"):
                yield line


def instances(path, skip=()):
    text = Path(path).read_text()
    found = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
    return {name for kind, name in found if kind != "module" and kind not in skip}


def masters(path, kinds):
    text = Path(path).read_text()
    found = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
    return sum(kind in kinds for kind, _ in found)


def main():
    if len(sys.argv) != 3:
        print("views: FAIL usage: check_views.py VIEWS SIGNOFF_RUN")
        sys.exit(2)
    views, run = Path(sys.argv[1]), Path(sys.argv[2])

    # list every view
    expected = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_supplies.v"]
    expected += [f"{DESIGN}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    expected += [f"demod_{mode}.sdc" for mode in MODES] + [f"{DESIGN}_scan.txt"]
    missing = [name for name in expected if not (views / name).is_file() or (views / name).stat().st_size == 0]
    check(not missing, f"{len(expected) - len(missing)} of {len(expected)} views in {views}"
          + (f", missing or empty: {' '.join(missing)}" if missing else ""))
    if missing:
        sys.exit(1)

    # read the signed-off run's record
    report = run / "report.json"
    if not report.is_file():
        check(False, f"no {report}")
        sys.exit(1)
    record = json.loads(report.read_text())
    inputs = record.get("inputs", {})
    check(record.get("verdict") == "PASS", f"{run} ended {record.get('verdict')}")

    # compare the database and the GDS with what sign-off read
    check(digest(DATABASE) == inputs.get(str(DATABASE)), f"{DATABASE} is the database that {run} read")
    gds = views / f"{DESIGN}.gds"
    with open(gds, "rb") as handle:
        header = handle.read(4)
    check(header == b"\x00\x06\x00\x02", f"{gds} starts with a GDS header")
    check(digest(gds) == inputs.get(str(GDS)), f"{gds} is the GDS that {run} read")

    # compare each mode's constraints
    for mode in MODES:
        source = Path(f"constraints/demod_{mode}.sdc")
        view = views / source.name
        same = digest(view) == digest(source) == inputs.get(str(source))
        check(same, f"{view} is {source} as {run} read it")

    # compare the parasitics with sign-off's extraction, line by line but for the date
    for corner, (factor, _) in CORNERS.items():
        view = views / f"{DESIGN}_{corner}.spef"
        theirs = run / "parasitics" / f"{corner}.spef"
        if not theirs.is_file():
            check(False, f"no {theirs} to compare {view} with")
            continue
        count = 0
        difference = None
        for count, (mine, other) in enumerate(zip(spef_lines(view), spef_lines(theirs)), 1):
            if mine != other:
                difference = f"line {count} differs: {mine.strip()[:60]} / {other.strip()[:60]}"
                break
        if difference is None and sum(1 for _ in spef_lines(view)) != sum(1 for _ in spef_lines(theirs)):
            difference = "the line counts differ"
        unit = next((line.strip() for line in spef_lines(view) if line.startswith("*C_UNIT")), "none")
        check(difference is None and unit == f"*C_UNIT {factor} PF",
              f"{view} ({unit}) equals {theirs} but for the date" + (f": {difference}" if difference else ""))

    # look into the timing models
    for corner, (_, voltage) in CORNERS.items():
        view = views / f"{DESIGN}_{corner}.lib"
        text = view.read_text()
        nominal = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        check(nominal is not None and float(nominal.group(1)) == voltage,
              f"{view} is at {nominal.group(1) if nominal else 'no'} V, the corner's {voltage} V")
        blocks = re.split(r'\n    pin\("', text)[1:]
        outputs = [block for block in blocks if re.search(r"direction : output", block)]
        untimed = [block.split('"')[0] for block in outputs if "timing()" not in block]
        setups = len(re.findall(r"timing_type : setup_rising", text))
        check(outputs and not untimed and setups > 0,
              f"{view} times {len(outputs) - len(untimed)} of {len(outputs)} outputs and has {setups} setup arcs"
              + (f", untimed: {' '.join(untimed)}" if untimed else ""))

    # compare the two netlists
    # The netlist with supplies keeps the decap cells for LVS, and the plain one leaves them out.
    decaps = ("sg13g2_decap_8", "sg13g2_decap_4")
    plain = instances(views / f"{DESIGN}.v")
    supplied = instances(views / f"{DESIGN}_supplies.v", skip=decaps)
    decap_count = masters(views / f"{DESIGN}_supplies.v", decaps)
    supplies_text = (views / f"{DESIGN}_supplies.v").read_text()
    ports = all(re.search(rf"\b(input|inout)\s+{net}\s*;", supplies_text) for net in ("VDD", "VSS", "IOVDD", "IOVSS"))
    check(plain == supplied and len(plain) > 0 and decap_count > 0 and ports,
          f"both netlists hold the same {len(plain)} logic cells, the one with supplies also its {decap_count} decap cells,"
          " and VDD, VSS, IOVDD and IOVSS")

    if failures:
        print(f"views: FAIL {failures} file checks")
        sys.exit(1)
    print("views: file checks PASS")


if __name__ == "__main__":
    main()
