#!/usr/bin/env bash
# Whole sign-off and the project's own checks
# Runs after make has rebuilt the chip; keeps going after a failure and ends with a count.
cd "$(dirname "$0")/.."
out=build/signoff/demod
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

# start the sign-off run
# The project's checks that do not read its results run beside it, since most of its time is
# spent in one DRC thread.
verdict_start=$SECONDS
# SIGNOFF_RECORD=1 writes the run's main figures to runs/signoff.csv, after a change that moves
# them, for you to commit. SIGNOFF_RELEASE=1 judges at the release bars, where nothing may be
# open and the figures are compared with runs/signoff.csv; the two don't go together.
record=${SIGNOFF_RECORD:+--record}
release=${SIGNOFF_RELEASE:+--release}
if [ -n "$record" ] && [ -n "$release" ]; then
  echo "signoff: SIGNOFF_RECORD and SIGNOFF_RELEASE exclude each other" >&2
  exit 2
fi
echo "signoff: verdict: signoff run signoff/demod.toml $release $record --out $out"
signoff run signoff/demod.toml -j "${SIGNOFF_CORES:-12}" --out "$out" $release $record > build/signoff/verdict.log 2>&1 &
verdict_job=$!

# run the checks of the layout and the testbench
check bank-paths make bank-paths
check floorplan-placed make check-floorplan
check floorplan-routed env CHECK_DB=build/flow/route/demod_chip.odb make check-floorplan
check xcheck make xcheck
check scan-shift make scan-shift
check bank-latency make bank-latency
check regress make regress
check eco-frozen make eco-frozen

# wait for the verdict, which passes as SIGNOFF PASS, or OPEN with every miss listed; at the
# release bars only SIGNOFF PASS
wait "$verdict_job"
verdicts='^SIGNOFF (PASS|OPEN)'
[ -n "$release" ] && verdicts='^SIGNOFF PASS'
if tail -1 build/signoff/verdict.log | grep -Eq "$verdicts"; then
  passed=$((passed + 1))
  echo "signoff: verdict passed in $((SECONDS - verdict_start)) s"
else
  failed=$((failed + 1))
  failures+=("verdict")
  echo "signoff: verdict FAILED in $((SECONDS - verdict_start)) s; last lines of build/signoff/verdict.log:"
  tail -25 build/signoff/verdict.log | sed 's/^/    /'
fi
check current-density make em SIGNOFF_RUN="$out"
check views make views VIEWS_SIGNOFF="$out"

echo "signoff: verdict line: $(grep -h '^SIGNOFF' build/signoff/verdict.log | tail -1)"
echo "signoff: failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
