#!/usr/bin/env bash
# Front-end unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_front
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

sources=(
  "$root/rtl/demod_pkg.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/sync_2ff.sv"
  "$root/rtl/reset_sync.sv"
  "$root/rtl/output_fifo.sv"
  "$root/rtl/sram_512x64.sv"
  "$root/rtl/sram_1024x64.sv"
  "$root/rtl/link_rx.sv"
  "$root/rtl/link_fifo.sv"
  "$root/rtl/subcarrier_sorter.sv"
  "$root/rtl/pilot_estimator.sv"
  "$root/rtl/symbol_buffer.sv"
  "$root/tests/unit/frontend_tb.sv"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

# build
echo "front-end test: building in $build"
verilator --binary --timing -j 4 --assert -DFUNCTIONAL \
  --timescale 1ns/1ps --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module frontend_tb -Mdir "$build/obj" -o frontend_tb \
  "${sources[@]}" > "$build/build.log" 2>&1 || {
  grep -A4 "%Error" "$build/build.log" | head -n 40
  echo "FAIL"
  exit 1
}

# run from random SRAM and register contents
echo "front-end test: running"
status=0
"$build/obj/frontend_tb" +verilator+rand+reset+2 +verilator+seed+7 | tee "$build/frontend.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -qx PASS "$build/frontend.log" || grep -qx FAIL "$build/frontend.log"; then
  echo "front-end test: FAIL"
  exit 1
fi
echo "front-end test: PASS"
