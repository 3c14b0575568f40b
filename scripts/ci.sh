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
# write the same files. Both products are built from revision B's patched copy of the frozen
# sources, which is made here first for the same reason.
step kit make kit
step revb-copy bash -c 'make revb-src && make PRODUCT=bodensee_acq4 revb-src'

# Each product runs one make and one sign-off run at a time. Coverage and mutants are drawn on the
# five-lane block only, since the RTL is shared. The flows keep going past a failed check, so that
# the proof still runs. The frozen sources of revision A are held to their own testbench.
five_lanes() {
  if step_passed kit && step_passed revb-copy; then
    step flow make -k ci-flow THREADS=4 &
  else
    not_run flow "kit views or patched copy missing"
  fi
  if step_passed revb-copy; then
    step function signoff run signoff/bodensee_acq.toml --only lock,design,bench,coverage,mutants \
      --out build/signoff_function &
  else
    not_run function "no patched copy"
  fi
  wait

  step flow-checks-fail make ci-flow-test check-floorplan-test floorplan-fit-test \
    reset-crossings-test late-kit-list-test &
  step early signoff run signoff/bodensee_acq.toml --early build/flow/place.def --out build/signoff_early &
  wait

  step frozen-function signoff run signoff/bodensee_acq.toml -D design=design.json --only lock,design,bench \
    --out build/signoff_frozen
}

four_lanes() {
  if step_passed kit && step_passed revb-copy; then
    step acq4-flow make -k PRODUCT=bodensee_acq4 ci-flow THREADS=4 &
  else
    not_run acq4-flow "kit views or patched copy missing"
  fi
  if step_passed revb-copy; then
    step acq4-function signoff run signoff/bodensee_acq4.toml --only lock,design,bench \
      --out build/bodensee_acq4/signoff_function &
  else
    not_run acq4-function "no patched copy"
  fi
  wait

  step acq4-early signoff run signoff/bodensee_acq4.toml --early build/bodensee_acq4/flow/place.def \
    --out build/bodensee_acq4/signoff_early
}

five_lanes &
four_lanes &
wait

# summary
passed=0
failed=0
failures=""
for name in model cases views kit revb-copy function flow flow-checks-fail early frozen-function \
  acq4-function acq4-flow acq4-early; do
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
