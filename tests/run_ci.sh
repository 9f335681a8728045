#!/usr/bin/env bash
# Continuous-integration checks
# Runs every check in turn, keeps going after a failure, and ends with a count.
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()
mkdir -p build/ci

# run one named check, its log under build/ci
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# sign-off verdicts: SIGNOFF PASS, OPEN or PARTIAL pass; FAIL and ERROR fail
signoff_check() {
  signoff run "$@" | tee /dev/stderr | tail -1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# model and unit tests
check model python3 model/test_model.py
check unit-frontend tests/unit/run_frontend.sh
check unit-backend tests/unit/run_backend.sh
check unit-deinterleaver tests/unit/run_deinterleaver.sh
check unit-spi tests/unit/run_spi.sh
check unit-bist tests/unit/run_bist.sh

# sign-off of the RTL and the bench
check signoff-rtl signoff_check signoff/demod.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci

# the flow through placement and its checks
check place make place
check check-floorplan make check-floorplan
check equivalence make equiv-place
check signoff-early signoff_check signoff/demod.toml --early build/flow/place/demod_chip.def
check xcheck make xcheck
check finish make finish
check scan-shift make scan-shift

echo "ci: failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
