#!/usr/bin/env bash
# Back-end unit tests (interpolator, equalizer, demapper) at 2, 4 and 6 taps
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${UNIT_BUILD:-$root/build}/unit_backend
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
taps_list=${TAPS:-"2 4 6"}
mkdir -p "$build"

sources=(
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
  "$rtl/demod_pkg.sv"
  "$rtl/clock_gate.sv"
  "$rtl/freq_interp.sv"
  "$rtl/equalizer.sv"
  "$rtl/demapper.sv"
  "$root/tests/unit/backend_tb.sv"
)
printf '%s\n' "${sources[@]}" > "$build/backend.f"

# run each tap count, and pass only if every run prints PASS
status=0
for taps in $taps_list; do
  echo "simulating FREQ_TAPS $taps"
  log=$build/run_taps$taps.log
  if ! "$root/tools/simulate.sh" unit "$build/backend.f" backend_tb "$log" "FREQ_TAPS=$taps" "seed=$((taps * 7 + 1))" \
    | grep -E 'done|rate|values|saturated|ERROR|PASS|FAIL'; then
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
