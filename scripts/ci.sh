#!/usr/bin/env bash
# Continuous integration steps

set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
NUM_CORES=${NUM_CORES:-8}
passed=0
failed=0
started=$SECONDS

# Keep the flow on the CPUs that CI was given
# The Makefile pins the flow to CPUs 0 to 7 unless told otherwise.
FLOW_CPUS=${FLOW_CPUS:-$(taskset -cp $$ | sed 's/.*: *//')}
export FLOW_CPUS
echo "ci: $NUM_CORES threads on CPUs $FLOW_CPUS"

# Run one step and count its verdict
step() {
  local name=$1
  shift
  echo "ci: running $name"
  local start=$SECONDS
  if "$@"; then
    echo "ci: $name passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED in $((SECONDS - start)) s"
    failed=$((failed + 1))
  fi
}

# Count a step that could not run as failed
not_run() {
  echo "ci: $1 FAILED, not run because $2"
  failed=$((failed + 1))
}

# Check that a sign-off run ended with an accepted verdict
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log" || return 1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p build/ci
placed=build/flow/results/sky130hd/ldpc_decoder/base/3_3_place_gp.odb

# Run a step in the background, writing its output to a log of its own
# The function checks read only the RTL and the benches, and synthesis and the floorplan stage run
# mostly on one thread, so the two overlap. ci-7 ran them one after the other: 240 s and 804 s of
# its 1,370 s.
background() {
  local name=$1
  shift
  (
    start=$SECONDS
    if "$@" > "build/ci/$name.out" 2>&1; then
      echo "passed $((SECONDS - start))" > "build/ci/$name.status"
    else
      echo "FAILED $((SECONDS - start))" > "build/ci/$name.status"
    fi
  ) &
  eval "pid_${name//-/_}=$!"
  echo "ci: running $name in the background"
}

# Count a background step once it has ended
collect() {
  local name=$1
  local pid_var="pid_${name//-/_}"
  wait "${!pid_var}"
  cat "build/ci/$name.out"
  if [ -f "build/ci/$name.status" ]; then
    read -r verdict seconds < "build/ci/$name.status"
  else
    verdict=FAILED
    seconds=0
  fi
  if [ "$verdict" = passed ]; then
    echo "ci: $name passed in $seconds s"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED in $seconds s"
    failed=$((failed + 1))
  fi
}
rm -f build/ci/*.status

step model make --no-print-directory test-model PYTHON="$PYTHON"
step kit make --no-print-directory kit PYTHON="$PYTHON"
background function signoff_step build/ci/function.log signoff/ldpc_decoder.toml \
  --only lock,design,bench,coverage,mutants -j "$NUM_CORES" --out build/signoff/function
step fourstate make --no-print-directory fourstate
step trunk-cases make --no-print-directory trunk-report-cases

# Place globally, then check that database
# A failed placement would start the flow again in each check, so the checks are counted as
# failed instead. The placed-design and floorplan checks run beside the early sign-off run, which
# reads the same database.
failed_before=$failed
step global-place make --no-print-directory global-place PYTHON="$PYTHON" NUM_CORES="$NUM_CORES"
if [ "$failed" -eq "$failed_before" ] && [ -f "$placed" ]; then
  background early signoff_step build/ci/early.log signoff/ldpc_decoder.toml --early "$placed" -j "$NUM_CORES"
  step placed-design make --no-print-directory check-placed PYTHON="$PYTHON" NUM_CORES="$NUM_CORES"
  step floorplan-targets make --no-print-directory check-floorplan PYTHON="$PYTHON"
  collect early
else
  for name in placed-design floorplan-targets early; do
    not_run "$name" "global placement failed"
  done
fi
collect function

echo "ci: $passed passed, $failed failed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ]
