#!/usr/bin/env bash
# Whole sign-off and the project's own checks
# Runs after make has rebuilt the chip, and its ECO while eco/series lists an entry; keeps going
# after a failure and ends with a count.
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

# find out whether there is an ECO to judge
# The series is read as the Makefile reads it, with comments dropped. An empty series builds no
# ECO, so its sign-off and checks are not run, and that counts as neither pass nor fail.
eco=
if sed 's/#.*//' eco/series | grep -q '[^[:space:]]'; then
  eco=1
fi

# start the sign-off runs
# With an ECO, the chip and the ECO are judged side by side, each on its own share of
# SIGNOFF_CORES. The project's checks that do not read their results run beside them, since most
# of their time is spent in one DRC thread.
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
chip_cores=$cores
if [ -n "$eco" ]; then
  eco_cores=$((cores / 2 > 0 ? cores / 2 : 1))
  chip_cores=$((cores - eco_cores > 0 ? cores - eco_cores : 1))
fi
echo "signoff: verdict: signoff run signoff/demod.toml -j $chip_cores $release $record --out $out"
signoff run signoff/demod.toml -j "$chip_cores" --out "$out" $release $record > build/signoff/verdict.log 2>&1 &
verdict_job=$!
if [ -n "$eco" ]; then
  echo "signoff: eco-verdict: signoff run signoff/demod_eco.toml -j $eco_cores $release $record --out $eco_out"
  signoff run signoff/demod_eco.toml -j "$eco_cores" --out "$eco_out" $release $record > build/signoff/eco-verdict.log 2>&1 &
  eco_verdict_job=$!
fi

# run the checks of the layout and the testbench
check bank-paths make bank-paths
check scan-enable-paths make scan-enable-paths
check floorplan-placed make check-floorplan
check floorplan-routed env CHECK_DB=build/flow/route/demod_chip.odb make check-floorplan
check xcheck make xcheck
check scan-shift make scan-shift
check bank-latency make bank-latency
check regress make regress
check revision-straps make revision-straps
check keepout-density make keepout-density
check fault-scan make fault-scan

# run the checks of the ECO
if [ -n "$eco" ]; then
  check eco-frozen make eco-frozen
  check equiv-eco make equiv-eco
  check eco-scan-shift make eco-scan-shift
  check eco-xcheck make eco-xcheck
  check eco-bank-paths make eco-bank-paths
  check eco-timing make eco-timing
  check eco-masks make eco-masks
fi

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
if [ -n "$eco" ]; then
  judge eco-verdict "$eco_verdict_job"
fi

# run the checks of the sign-off results
check current-density make em SIGNOFF_RUN="$out"
check views make views VIEWS_SIGNOFF="$out"
if [ -n "$eco" ]; then
  check eco-current-density make eco-em ECO_SIGNOFF_RUN="$eco_out"
  check eco-views make eco-views ECO_SIGNOFF_RUN="$eco_out"
fi

echo "signoff: verdict line: $(grep -h '^SIGNOFF' build/signoff/verdict.log | tail -1)"
if [ -n "$eco" ]; then
  echo "signoff: ECO verdict line: $(grep -h '^SIGNOFF' build/signoff/eco-verdict.log | tail -1)"
else
  echo "signoff: ECO stage not run, because eco/series lists no entry"
fi
echo "signoff: failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
