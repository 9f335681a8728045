#!/usr/bin/env bash
# Whole sign-off and the project's own checks
# Runs after make has rebuilt the chip and its ECO; keeps going after a failure and ends with a count.
cd "$(dirname "$0")/.."
out=build/signoff/demod
eco_out=build/signoff/demod-eco
passed=0
failed=0
failures=()
mkdir -p build/signoff

# run one named check, its log under build/signoff
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: $name: $*"
  if "$@" > "build/signoff/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED in $((SECONDS - start)) s; last lines of build/signoff/$name.log:"
    tail -25 "build/signoff/$name.log" | sed 's/^/    /'
  fi
}

# start both sign-off runs
# The chip and its ECO are judged side by side, each on its own share of SIGNOFF_CORES. The
# project's checks that do not read their results run beside them, since most of their time is
# spent in one DRC thread.
verdict_start=$SECONDS
# SIGNOFF_RECORD=1 writes the runs' main figures to runs/signoff.csv, after a change that moves
# them, for you to commit. SIGNOFF_RELEASE=1 judges at the release bars, where nothing may be
# open and the figures are compared with runs/signoff.csv; the two don't go together.
record=${SIGNOFF_RECORD:+--record}
release=${SIGNOFF_RELEASE:+--release}
if [ -n "$record" ] && [ -n "$release" ]; then
  echo "signoff: SIGNOFF_RECORD and SIGNOFF_RELEASE exclude each other" >&2
  exit 2
fi
cores=${SIGNOFF_CORES:-12}
eco_cores=$((cores / 2 > 0 ? cores / 2 : 1))
chip_cores=$((cores - eco_cores > 0 ? cores - eco_cores : 1))
echo "signoff: verdict: signoff run signoff/demod.toml -j $chip_cores $release $record --out $out"
signoff run signoff/demod.toml -j "$chip_cores" --out "$out" $release $record > build/signoff/verdict.log 2>&1 &
verdict_job=$!
echo "signoff: eco-verdict: signoff run signoff/demod_eco.toml -j $eco_cores $release $record --out $eco_out"
signoff run signoff/demod_eco.toml -j "$eco_cores" --out "$eco_out" $release $record > build/signoff/eco-verdict.log 2>&1 &
eco_verdict_job=$!

# run the checks of the layout and the testbench
check bank-paths make bank-paths
check floorplan-placed make check-floorplan
check floorplan-routed env CHECK_DB=build/flow/route/demod_chip.odb make check-floorplan
check xcheck make xcheck
check scan-shift make scan-shift
check bank-latency make bank-latency
check regress make regress
check eco-frozen make eco-frozen

# run the checks of the ECO
check equiv-eco make equiv-eco
check eco-scan-shift make eco-scan-shift
check eco-xcheck make eco-xcheck
check eco-bank-paths make eco-bank-paths
check eco-timing make eco-timing
check eco-masks make eco-masks

# wait for a verdict, which passes as SIGNOFF PASS, or OPEN with every miss listed; at the
# release bars only SIGNOFF PASS
verdicts='^SIGNOFF (PASS|OPEN)'
[ -n "$release" ] && verdicts='^SIGNOFF PASS'
judge() {
  local name=$1 job=$2
  wait "$job"
  if tail -1 "build/signoff/$name.log" | grep -Eq "$verdicts"; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - verdict_start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED in $((SECONDS - verdict_start)) s; last lines of build/signoff/$name.log:"
    tail -25 "build/signoff/$name.log" | sed 's/^/    /'
  fi
}
judge verdict "$verdict_job"
judge eco-verdict "$eco_verdict_job"

# run the checks of the sign-off results
check current-density make em SIGNOFF_RUN="$out"
check views make views VIEWS_SIGNOFF="$out"
check eco-current-density make eco-em ECO_SIGNOFF_RUN="$eco_out"
check eco-views make eco-views ECO_SIGNOFF_RUN="$eco_out"

echo "signoff: verdict line: $(grep -h '^SIGNOFF' build/signoff/verdict.log | tail -1)"
echo "signoff: ECO verdict line: $(grep -h '^SIGNOFF' build/signoff/eco-verdict.log | tail -1)"
echo "signoff: failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
