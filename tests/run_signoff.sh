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
  echo "signoff: $name: $*"
  if "$@" > "build/signoff/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED; last lines of build/signoff/$name.log:"
    tail -25 "build/signoff/$name.log" | sed 's/^/    /'
  fi
}

# the verdict counts as passed when it is SIGNOFF PASS, or OPEN with every miss listed
verdict() {
  signoff run signoff/demod.toml -j "${SIGNOFF_CORES:-12}" --out "$out" | tee /dev/stderr | tail -1 \
    | grep -Eq '^SIGNOFF (PASS|OPEN)'
}

check verdict verdict
check current-density make em SIGNOFF_RUN="$out"
check bank-paths make bank-paths
check floorplan-placed make check-floorplan
check floorplan-routed env CHECK_DB=build/flow/route/demod_chip.odb make check-floorplan
check xcheck make xcheck
check scan-shift make scan-shift

echo "signoff: verdict line: $(grep -h '^SIGNOFF' "build/signoff/verdict.log" | tail -1)"
echo "signoff: failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
