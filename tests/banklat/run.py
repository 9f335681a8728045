#!/usr/bin/env python3
"""Bank latency count over the testbench runs"""

import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BANKS = 5
POINTS = ["bank%d_checked" % bank for bank in range(BANKS)] + ["read_beside_write"]
SCOPE = ".u_deinterleaver.u_bank_crossbar."


def fail(message):
    print("bank_latency: FAIL %s" % message, flush=True)
    sys.exit(1)


def say(message):
    print("bank_latency: %s" % message, flush=True)


# read the sources and runs of the testbench
os.chdir(ROOT)
design = json.load(open("design.json"))
bench = design["bench"]
build = os.path.abspath(os.environ.get("BANKLAT_BUILD", "build/banklat"))
crossbar = os.environ.get("CROSSBAR", "")
period = design["clocks"][0]["period_ns"]

sources = list(design["files"])
if crossbar:
    if not os.path.isfile(crossbar):
        fail("no crossbar source %s" % crossbar)
    sources = [crossbar if source == "rtl/bank_crossbar.sv" else source for source in sources]
    say("crossbar taken from %s" % crossbar)
models = ["tests/models/sram_macros.sv", "tests/models/cells.sv"]
for path in models + sources + bench["files"]:
    if not os.path.isfile(path):
        fail("no source %s" % path)

# build the testbench with counted cover points
# The options follow the sign-off bench build, with --coverage-user added for the cover counts.
start = time.time()
os.makedirs(build, exist_ok=True)
objects = os.path.join(build, "obj")
subprocess.run(["rm", "-rf", objects], check=True)
command = ["verilator", "--binary", "--timing", "--coverage-user", "--timescale", "1ns/1ps",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
           "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique",
           "--x-assign", "unique", "-j", "4", "--Mdir", objects, "--top-module", bench["top"],
           "-o", "bench"] + models + sources + bench["files"]
say("building %s in %s" % (bench["top"], objects))
with open(os.path.join(build, "build.log"), "w") as log:
    status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
if status != 0:
    fail("the build exited with %d, log in %s/build.log" % (status, build))
say("built in %.0f s" % (time.time() - start))


# read the cover counts of one run
def read_counts(path):
    counts = {}
    with open(path, encoding="latin-1") as data:
        for line in data:
            if not line.startswith("C '"):
                continue
            key, count = line.rstrip().rsplit("' ", 1)
            fields = {}
            for item in key[3:].split("\x01"):
                if "\x02" in item:
                    name, value = item.split("\x02", 1)
                    fields[name] = value
            scope = fields.get("h", "")
            for point in POINTS:
                if scope.endswith(SCOPE + point):
                    counts[point] = counts.get(point, 0) + int(count)
    return counts


# run every plusargs entry
totals = dict.fromkeys(POINTS, 0)
failed = []
for plusargs in bench["plusargs"]:
    name = plusargs.lstrip("+").replace(" +", ",")
    log_path = os.path.join(build, "run.%s.log" % name)
    data_path = os.path.join(build, "run.%s.dat" % name)
    if os.path.exists(data_path):
        os.remove(data_path)
    run = [os.path.join(objects, "bench"), "+verilator+seed+1"] + plusargs.split()
    run += ["+period_ns=%g" % period, "+verilator+coverage+file+" + data_path]
    started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = open(log_path, errors="replace").read().splitlines()
    errors = [line for line in lines if "%Error" in line]
    passed = status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines and not errors
    if not passed:
        say("run %s FAILED in %.1f s (exit %d)%s" % (name, time.time() - started, status,
                                                       (", " + errors[0].strip()) if errors else ""))
        failed.append(name)
        continue
    if not os.path.isfile(data_path):
        say("run %s passed but wrote no cover counts" % name)
        failed.append(name)
        continue
    counts = read_counts(data_path)
    missing = [point for point in POINTS if point not in counts]
    if missing:
        say("run %s passed but has no count for %s" % (name, ", ".join(missing)))
        failed.append(name)
        continue
    for point in POINTS:
        totals[point] += counts[point]
    say("run %s passed in %.1f s, checked reads %s, beside a write %d"
        % (name, time.time() - started, " ".join(str(counts["bank%d_checked" % bank]) for bank in range(BANKS)),
           counts["read_beside_write"]))

# judge the totals
if failed:
    fail("%d of %d runs failed or gave no counts: %s" % (len(failed), len(bench["plusargs"]), ", ".join(failed)))
for bank in range(BANKS):
    say("bank %d: %d reads checked" % (bank, totals["bank%d_checked" % bank]))
say("reads issued beside a write to another bank: %d" % totals["read_beside_write"])
zero = [point for point in POINTS if totals[point] == 0]
if zero:
    fail("no count above zero for %s" % ", ".join(zero))
say("PASS in %.0f s" % (time.time() - start))
