#!/usr/bin/env bash
# Back-end unit tests (interpolator, equalizer, demapper) at 2, 4 and 6 taps
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=$root/build/unit_backend
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
taps_list=${TAPS:-"2 4 6"}
mkdir -p "$build"

sources=(
  "$rtl/demod_pkg.sv"
  "$rtl/clock_gate.sv"
  "$rtl/freq_interp.sv"
  "$rtl/equalizer.sv"
  "$rtl/demapper.sv"
  "$root/tests/unit/backend_tb.sv"
)

# build each tap count, split into small C++ files with light optimisation to keep the build short
for taps in $taps_list; do
  echo "building FREQ_TAPS $taps"
  verilator --binary --timing --assert -j 4 --output-split 3000 --top-module backend_tb -GFREQ_TAPS="$taps" \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$build/obj_taps$taps" -o backend_tb \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "${sources[@]}" \
    > "$build/build_taps$taps.log" 2>&1 || { echo "FAIL build, see $build/build_taps$taps.log"; exit 1; }
done

# run each, and pass only if every run prints PASS
status=0
for taps in $taps_list; do
  echo "running FREQ_TAPS $taps"
  log=$build/run_taps$taps.log
  if ! "$build/obj_taps$taps/backend_tb" +verilator+seed+$((taps * 7 + 1)) 2>&1 | tee "$log" | grep -E 'done|rate|values|saturated|ERROR|PASS|FAIL'; then
    status=1
  fi
  grep -q '^PASS' "$log" || status=1
done

if [ $status -eq 0 ]; then
  echo "PASS run_backend"
else
  echo "FAIL run_backend"
fi
exit $status
