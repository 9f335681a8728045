#!/usr/bin/env bash
# Latency figures of the interface
# Builds the testbench with the latency probe bound into the core and runs the event and whole-slot runs.
cd "$(dirname "$0")/../.." || exit 1
root=$(pwd)
build=$root/build/latency
mkdir -p "$build"

fail() {
  echo "latency: FAIL $*"
  exit 1
}

# build the testbench with the probe
mapfile -t rtl < <(python3 -c '
import json
for name in json.load(open("design.json"))["files"]:
    print(name)') || fail "cannot read the RTL list of design.json"
echo "latency: building the testbench with the probe in $build"
rm -rf "$build/obj"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --cc --main --exe \
    --prefix Vbench --top-module demod_tb -o bench --x-initial unique --x-assign unique \
    -I"$root/tb" -I"$root/rtl" tests/models/sram_macros.sv tests/models/cells.sv "${rtl[@]}" tb/demod_tb.sv \
    tests/latency/latency_probe.sv > "$build/compile.log" 2>&1 || fail "the testbench does not compile, log in $build/compile.log"
make -s -C "$build/obj" -f Vbench.mk -j 4 OBJCACHE= > "$build/build.log" 2>&1 || fail "the testbench does not build, log in $build/build.log"

# run each case and read its log
run() {
  local name=$1 modulation=$2
  shift 2
  echo "latency: run $name: $*"
  (cd "$root" && "$build/obj/bench" "$@" +period_ns=11.76) > "$build/$name.out" 2>&1
  mv "$root/latency.log" "$build/$name.log" || fail "run $name wrote no log"
  grep -q '^BENCH PASS' "$build/$name.out" || fail "run $name did not pass, log in $build/$name.out"
  python3 tests/latency/latency.py "$build/$name.log" $modulation || exit 1
}

run workload "" +test=workload
run sequence "" +test=sequence
run modes "" +test=modes
run slot_16qam 16qam +test=from_reset +case=a_qam16_k2_s21
run slot_16qam_pause4 16qam +test=from_reset +case=a_qam16_k2_s21 +pause=4
run slot_16qam_pause28 16qam +test=from_reset +case=a_qam16_k2_s21 +pause=28
run slot_qpsk qpsk +test=from_reset +case=a_qpsk_k1_s22
run slot_bpsk bpsk +test=from_reset +case=ca_bpsk_k3_s22
echo "latency: done"
