#!/bin/bash
# The project's test command: every step runs, and the last line counts them.
# The functional sign-off (bench, coverage, mutants) runs beside the flow, which has 8 threads.
cd "$(dirname "$0")/.."
mkdir -p build/test
passed=0
failed=0
failures=()

record() {
  local name=$1 status=$2 seconds=$3
  local log=build/test/$name.log
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($seconds s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/test/$name.log" 2>&1
  record "$name" $? $((SECONDS - start))
}

step model-tests python3 tests/test_model.py
step vectors make -f model/model.mk check-vectors

function_start=$SECONDS
signoff run signoff/lassen_psr.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/function > build/test/signoff-function.log 2>&1 &
function_pid=$!

step flow-place make NUM_CORES=${NUM_CORES:-8} flow-place
step flow-gate make NUM_CORES=${NUM_CORES:-8} flow-gate
step floorplan-check make check-floorplan
step floorplan-check-fault make check-floorplan-fault
step signoff-early make flow-early

wait $function_pid
record signoff-function $? $((SECONDS - function_start))

[ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "tests: $passed passed, $failed failed"
[ $failed -eq 0 ]
