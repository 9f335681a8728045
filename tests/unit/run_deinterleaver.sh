#!/bin/sh
# Deinterleaver unit test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_dint"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$build"

# CROSSBAR may name another crossbar source, to see the latency check fail
crossbar=${CROSSBAR:-$root/rtl/bank_crossbar.sv}

echo "run_deinterleaver: building in $build"
verilator --binary --timing -j 4 --assert -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module deinterleaver_tb --Mdir "$build/obj" \
  "$root/rtl/demod_pkg.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/sram_2048x64.sv" \
  "$crossbar" \
  "$root/rtl/deinterleaver.sv" \
  "$root/tests/unit/deinterleaver_tb.sv" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" > "$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log"
  echo "run_deinterleaver: FAIL (build)"
  exit 1
}

echo "run_deinterleaver: running"
"$build/obj/Vdeinterleaver_tb" | tee "$build/run.log"
if grep -q "deinterleaver_tb: PASS" "$build/run.log"; then
  echo "run_deinterleaver: PASS"
else
  echo "run_deinterleaver: FAIL"
  exit 1
fi
