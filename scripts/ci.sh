#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs" build/bodensee_acq4

# Steps that run side by side print their logs whole, under a lock, when they end.
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  echo "$status $seconds $*" > "$logs/$name.result"
  local verdict=passed
  [ $status -eq 0 ] || verdict=FAILED
  {
    flock 9
    echo "== $name: $*"
    cat "$logs/$name.log"
    echo "-- $name $verdict in $seconds s"
  } 9> "$logs/print.lock"
}

step_passed() {
  [ "$(cut -d' ' -f1 "$logs/$1.result" 2>/dev/null)" = 0 ]
}

not_run() {
  local name=$1
  shift
  echo "not run: $*" > "$logs/$name.log"
  echo "1 0 not run: $*" > "$logs/$name.result"
  echo "-- $name FAILED, not run: $*"
}

# model and cases
step model python3 -m pytest -q model
step cases python3 model/gen_cases.py --check
step views make views-compare-cases

# Build the shared SRAM views before the flows start, because two makes that find them missing
# write the same files.
step kit make kit

# Each product runs one make and one sign-off run at a time. Coverage and mutants are drawn on the
# five-lane block only, since the RTL is shared. The flows keep going past a failed check, so that
# the proof still runs.
five_lanes() {
  if step_passed kit; then
    step flow make -k ci-flow THREADS=4 &
  else
    not_run flow "kit views missing"
  fi
  step function signoff run signoff/bodensee_acq.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff_function &
  wait

  step flow-checks-fail make ci-flow-test check-floorplan-test floorplan-fit-test revb-checks-test &
  step early signoff run signoff/bodensee_acq.toml --early build/flow/place.def --out build/signoff_early &
  wait

  # revision B: the patched copy's function, its synthesis with the proof, and the early checks on
  # that netlist at the late kit's rules
  step revb-copy make revb-src
  if step_passed revb-copy; then
    step revb-function signoff run signoff/bodensee_acq.toml -D design=build/revb/design.json \
      --only lock,design,bench,coverage,mutants --out build/revb/signoff_function &
    step revb-synth make revb-synth-proof late-kit &
    wait
  else
    not_run revb-function "no patched copy"
    not_run revb-synth "no patched copy"
  fi
  if step_passed revb-synth; then
    step revb-early signoff run signoff/bodensee_acq.toml -D variant=revb -D design=build/revb/design.json \
      --early build/revb/synth/bodensee_acq.v --out build/revb/signoff_early
  else
    not_run revb-early "no patched netlist"
  fi
}

four_lanes() {
  if step_passed kit; then
    step acq4-flow make -k acq4-ci-flow THREADS=4 &
  else
    not_run acq4-flow "kit views missing"
  fi
  step acq4-function signoff run signoff/bodensee_acq4.toml --only lock,design,bench \
    --out build/bodensee_acq4/signoff_function &
  wait

  step acq4-early signoff run signoff/bodensee_acq4.toml --early build/bodensee_acq4/flow/place.def \
    --out build/bodensee_acq4/signoff_early

  step acq4-revb-copy make acq4-revb-src
  if step_passed acq4-revb-copy; then
    step acq4-revb-bench signoff run signoff/bodensee_acq4.toml -D design=build/bodensee_acq4/revb/design.json \
      --only lock,design,bench --out build/bodensee_acq4/revb/signoff_bench
  else
    not_run acq4-revb-bench "no patched copy"
  fi
}

five_lanes &
four_lanes &
wait

# summary
passed=0
failed=0
failures=""
for name in model cases views kit function flow flow-checks-fail early revb-copy revb-function revb-synth revb-early \
  acq4-function acq4-flow acq4-early acq4-revb-copy acq4-revb-bench; do
  if [ -f "$logs/$name.result" ]; then
    read -r status seconds rest < "$logs/$name.result"
  else
    status=1
    seconds=0
  fi
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    printf '%-18s passed %6d s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    printf '%-18s FAILED %6d s\n' "$name" "$seconds"
  fi
done

if [ $failed -ne 0 ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
test $failed -eq 0
