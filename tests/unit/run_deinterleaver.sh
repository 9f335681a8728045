#!/bin/sh
# Deinterleaver unit test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${UNIT_BUILD:-$root/build}/unit_dint
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$build"

# CROSSBAR may name another crossbar source, to see the latency check fail
crossbar=${CROSSBAR:-$rtl/bank_crossbar.sv}

# list the sources, the SRAM models and the kit's cell models
list="$build/dint.f"
{
  echo "$rtl/demod_pkg.sv"
  echo "$rtl/clock_gate.sv"
  echo "$rtl/sram_test_port.sv"
  echo "$rtl/sram_2048x64.sv"
  echo "$crossbar"
  echo "$rtl/deinterleaver.sv"
  echo "$root/tests/unit/deinterleaver_tb.sv"
  echo "$root/tests/models/sram_macros.sv"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
} > "$list"

echo "run_deinterleaver: simulating in $build"
status=0
"$root/tools/simulate.sh" unit "$list" deinterleaver_tb "$build/run.log" || status=$?
if [ $status -eq 0 ] && grep -q "deinterleaver_tb: PASS" "$build/run.log"; then
  echo "run_deinterleaver: PASS"
else
  echo "run_deinterleaver: FAIL (exit status $status, log in $build/run.log)"
  exit 1
fi
