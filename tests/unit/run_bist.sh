#!/bin/sh
# Memory test unit test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${UNIT_BUILD:-$root/build}/unit_bist
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$build"

# list the sources and the kit's SRAM and cell models
list="$build/bist.f"
{
  echo "$rtl/demod_pkg.sv"
  echo "$rtl/sync_2ff.sv"
  echo "$rtl/reset_sync.sv"
  echo "$rtl/reg_file.sv"
  echo "$rtl/revision_straps.sv"
  echo "$rtl/demod_ctrl.sv"
  echo "$rtl/mem_bist.sv"
  echo "$rtl/sram_test_port.sv"
  echo "$rtl/sram_512x64.sv"
  echo "$rtl/sram_1024x64.sv"
  echo "$rtl/sram_2048x64.sv"
  echo "$root/tests/unit/bist_tb.sv"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
} > "$list"

echo "run_bist: simulating in $build"
status=0
"$root/tools/simulate.sh" unit "$list" bist_tb "$build/run.log" || status=$?
if [ $status -eq 0 ] && grep -q "bist_tb: PASS" "$build/run.log"; then
  echo "run_bist: PASS"
else
  echo "run_bist: FAIL (exit status $status, log in $build/run.log)"
  exit 1
fi
