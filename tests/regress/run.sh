#!/usr/bin/env bash
# Long testbench regression
cd "$(dirname "$0")/../.." || exit 1
root=$(pwd)
build=$root/build/regress
limit=${REGRESS_RUN_LIMIT:-600}
start=$SECONDS
mkdir -p "$build"

fail() {
  echo "regress: FAIL $*"
  exit 1
}

# check the SRAM, pad and cell models
models=(tests/models/sram_macros.sv tests/models/cells.sv)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "no model $model"
done

# list the runs: the sign-off bench, then every modulation from reset over a whole slot,
# then the 16QAM slot with the link paused 4 to 28 link cycles in symbol 2, then a memory
# test of all ten macros
mapfile -t bench_runs < <(python3 -c '
import json
for plusargs in json.load(open("design.json"))["bench"]["plusargs"]:
    print(plusargs)') || fail "cannot read the bench runs of design.json"
[ "${#bench_runs[@]}" -gt 0 ] || fail "design.json lists no bench runs"
runs=("${bench_runs[@]}")
for case_name in a_qam16_k2_s21 a_qpsk_k1_s22 ca_bpsk_k3_s22; do
  runs+=("+test=from_reset +case=$case_name")
done
for pause in 4 8 12 16 20 24 28; do
  runs+=("+test=from_reset +case=a_qam16_k2_s21 +pause=$pause")
done
runs+=("+test=bist_all" "+test=bist +reception")
echo "regress: ${#runs[@]} runs, built and logged in $build"

# build the bench as the sign-off bench check does
mapfile -t rtl < <(python3 -c '
import json
for name in json.load(open("design.json"))["files"]:
    print(name)')
[ "${#rtl[@]}" -gt 0 ] || fail "design.json lists no RTL"
echo "regress: building the testbench"
rm -rf "$build/obj"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --cc --main --exe \
    --prefix Vbench --top-module demod_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 -I"$root/tb" -I"$root/rtl" -I"$root" "${models[@]}" "${rtl[@]}" tb/demod_tb.sv \
    > "$build/compile.log" 2>&1; then
  tail -20 "$build/compile.log"
  fail "the testbench does not compile, log in $build/compile.log"
fi
if ! make -s -C "$build/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  fail "the testbench does not build, log in $build/build.log"
fi
echo "regress: built in $((SECONDS - start)) s"

# run each in turn, a pass needing exit status 0 and a BENCH PASS line
passed=0
failed=0
failures=()
number=0
for plusargs in "${runs[@]}"; do
  number=$((number + 1))
  name=$(echo "$plusargs" | sed -e 's/+test=//' -e 's/ +[a-z_]*=/_/g')
  log=$build/$name.log
  run_start=$SECONDS
  # shellcheck disable=SC2086
  timeout "$limit" "$build/obj/bench" +verilator+seed+1 $plusargs +period_ns=11.76 > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log"; then
    passed=$((passed + 1))
    echo "regress: [$number/${#runs[@]}] $name passed in $((SECONDS - run_start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "regress: [$number/${#runs[@]}] $name FAILED in $((SECONDS - run_start)) s (exit status $status), log in $log"
    grep -E 'ERROR|BENCH' "$log" | head -5 | sed 's/^/    /'
  fi
done

echo "regress: failed: ${failures[*]:-none}"
echo "regress: ${#runs[@]} runs, $passed passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
