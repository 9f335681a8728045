#!/bin/sh
# SPI and register file unit test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${UNIT_BUILD:-$root/build}/unit_spi
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$build"

# list the sources and the cell models of the reset bypass
list="$build/spi.f"
{
  echo "$rtl/sync_2ff.sv"
  echo "$rtl/reset_sync.sv"
  echo "$rtl/spi_slave.sv"
  echo "$rtl/reg_file.sv"
  echo "$rtl/revision_straps.sv"
  echo "$rtl/demod_ctrl.sv"
  echo "$root/tests/unit/spi_tb.sv"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
} > "$list"

# simulate from registers at zero
# The bench holds rst_n low from time 0 without a falling edge, and spi_sclk is idle in that
# reset, so the SPI slave's flops would stay unknown until the second reset.
echo "run_spi: simulating in $build"
status=0
"$root/tools/simulate.sh" unit-zero "$list" spi_tb "$build/run.log" || status=$?
if [ $status -eq 0 ] && grep -q "spi_tb: PASS" "$build/run.log"; then
  echo "run_spi: PASS"
else
  echo "run_spi: FAIL (exit status $status, log in $build/run.log)"
  exit 1
fi
