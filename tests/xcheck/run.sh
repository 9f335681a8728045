#!/bin/sh
# Unknown-state check of the RTL
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${XCHECK_BUILD:-$root/build/xcheck}
design=${XCHECK_DESIGN:-design.json}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mode=${1:-rtl}
words=${XCHECK_WORDS:-200000}
cd "$root"
mkdir -p "$build"
start=$(date +%s.%N)

case $mode in
  rtl | bad) ;;
  *)
    echo "xcheck: FAIL unknown mode $mode (rtl, or bad for the copy without a reset)"
    exit 1
    ;;
esac
if [ ! -d "$kit" ]; then
  echo "xcheck: FAIL no kit views in $kit"
  exit 1
fi

# list the RTL of the design
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# copy the RTL and drop the reset of the STATUS register
# The register then starts unknown and holds that until a write clears it.
if [ "$mode" = bad ]; then
  rm -rf "$build/bad"
  mkdir -p "$build/bad"
  cp $rtl "$build/bad/"
  register_file=$(printf '%s\n' $rtl | grep '/reg_file\.sv$' || true)
  sed -i "/^      status <= '0;$/d" "$build/bad/reg_file.sv"
  if cmp -s "$register_file" "$build/bad/reg_file.sv"; then
    echo "xcheck: FAIL the STATUS reset was not found in $register_file"
    exit 1
  fi
  echo "xcheck: removed the STATUS reset in $build/bad/reg_file.sv"
  rtl=$(for file in $rtl; do echo "$build/bad/$(basename "$file")"; done)
fi

# list the models, the RTL and the testbench
list=$build/$mode.f
{
  echo "tests/models/sram_macros.sv"
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  printf '%s\n' $rtl
  echo "tests/xcheck/xcheck_tb.sv"
} > "$list"

# simulate from reset
echo "xcheck: simulating the $mode sources${XCHECK_DESIGN:+ of $design} with $words link words"
status=0
tools/simulate.sh rtl "$list" xcheck_tb "$build/$mode.log" "+words=$words" || status=$?
grep -E '^(\[[0-9. ]+us\] )?xcheck:' "$build/$mode.log" || true
awk -v start="$start" -v end="$(date +%s.%N)" -v path="$build/$mode.log" \
  'BEGIN { printf "xcheck: %.1f s, log in %s\n", end - start, path }'

# judge the run
if [ "$mode" = rtl ]; then
  if [ $status -eq 0 ] && grep -q '^xcheck: PASS$' "$build/$mode.log"; then
    echo "xcheck: PASS"
    exit 0
  fi
  echo "xcheck: FAIL (exit status $status)"
  exit 1
fi
if [ $status -ne 0 ] && grep -q '^xcheck: FAIL$' "$build/$mode.log"; then
  echo "xcheck: PASS, the copy without the STATUS reset fails as it must"
  exit 0
fi
echo "xcheck: FAIL, the copy without the STATUS reset was not caught (exit status $status)"
exit 1
