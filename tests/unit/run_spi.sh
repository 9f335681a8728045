#!/bin/sh
# SPI and register file unit test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_spi"
mkdir -p "$build"

echo "run_spi: building in $build"
verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
  --top-module spi_tb --Mdir "$build/obj" \
  "$root/rtl/sync_2ff.sv" \
  "$root/rtl/reset_sync.sv" \
  "$root/rtl/spi_slave.sv" \
  "$root/rtl/reg_file.sv" \
  "$root/rtl/demod_ctrl.sv" \
  "$root/tests/unit/spi_tb.sv" > "$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log"
  echo "run_spi: FAIL (build)"
  exit 1
}

echo "run_spi: running"
"$build/obj/Vspi_tb" | tee "$build/run.log"
if grep -q "spi_tb: PASS" "$build/run.log"; then
  echo "run_spi: PASS"
else
  echo "run_spi: FAIL"
  exit 1
fi
