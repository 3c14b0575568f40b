#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "-- $name FAILED"
  fi
}

# model and cases
step model python3 -m pytest -q model
step cases python3 model/gen_cases.py --check

# RTL, testbench and mutants
step function signoff run signoff/bodensee_acq.toml --only lock,design,bench,coverage,mutants --out build/signoff_function

# flow through placement, its checks and the proof against the RTL
step flow make ci-flow
step flow-checks-fail make ci-flow-test check-floorplan-test floorplan-fit-test

# constraints and taps on the placed layout
step early signoff run signoff/bodensee_acq.toml --early build/flow/place.def --out build/signoff_early

if [ $failed -ne 0 ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
test $failed -eq 0
