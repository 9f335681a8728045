#!/usr/bin/env bash
# Front-end unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${UNIT_BUILD:-$root/build}/unit_front
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

sources=(
  "$rtl/demod_pkg.sv"
  "$rtl/clock_gate.sv"
  "$rtl/sync_2ff.sv"
  "$rtl/reset_sync.sv"
  "$rtl/output_fifo.sv"
  "$rtl/sram_test_port.sv"
  "$rtl/sram_512x64.sv"
  "$rtl/sram_1024x64.sv"
  "$rtl/link_rx.sv"
  "$rtl/link_fifo.sv"
  "$rtl/subcarrier_sorter.sv"
  "$rtl/pilot_estimator.sv"
  "$rtl/symbol_buffer.sv"
  "$root/tests/unit/frontend_tb.sv"
  "$root/tests/models/sram_macros.sv"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
printf '%s\n' "${sources[@]}" > "$build/frontend.f"

# run from unknown, then from random SRAM and register contents
# The unknown start shows a read of unwritten state as X at the checked outputs, and the random
# one also takes the branches that an unknown condition would skip.
failed=0
for start in unknown random; do
  echo "front-end test: simulating from $start contents"
  log=$build/frontend_$start.log
  mode=unit
  if [ "$start" = random ]; then
    mode=unit-random
  fi
  status=0
  "$root/tools/simulate.sh" "$mode" "$build/frontend.f" frontend_tb "$log" seed=7 || status=$?
  if [ "$status" -ne 0 ] || ! grep -qx PASS "$log" || grep -qx FAIL "$log"; then
    echo "front-end test: FAIL from $start contents (exit status $status, log in $log)"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "front-end test: FAIL"
  exit 1
fi
echo "front-end test: PASS"
