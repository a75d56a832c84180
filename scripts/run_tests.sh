#!/bin/bash
# The project's test command: every step runs, and the last line counts them.
cd "$(dirname "$0")/.."
mkdir -p build/test
rm -f build/test/*.status
passed=0
failed=0
failures=()

# Cores
# The mutants' simulations run while the flow is in synthesis on one core,
# and the functional sign-off ends before global placement starts, so each
# branch gets nearly every core.
cores=$(nproc)
flow_cores=${NUM_CORES:-8}
signoff_cores=${SIGNOFF_CORES:-$((cores > 3 ? cores - 2 : 1))}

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
  local status=$?
  record "$name" $status $((SECONDS - start))
  return $status
}

# Steps in the background
# Each writes its exit status and time to a file of its own. A step that
# leaves no such file is counted as failed.
declare -A pids
launch() {
  local name=$1
  shift
  (
    start=$SECONDS
    "$@" > "build/test/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "build/test/$name.status"
  ) &
  pids[$name]=$!
}

collect() {
  local name status seconds
  for name in "$@"; do
    wait "${pids[$name]}"
    if ! { read -r status seconds < "build/test/$name.status"; } 2> /dev/null; then
      echo "no exit status" >> "build/test/$name.log"
      status=1
      seconds=0
    fi
    record "$name" "$status" "$seconds"
  done
}

launch signoff-function signoff run signoff/lassen_psr.toml --only lock,design,bench,coverage,mutants \
  -j "$signoff_cores" --out build/signoff/function

step model-tests python3 tests/test_model.py
step vectors make -f model/model.mk check-vectors
step throughput-layouts make -j 2 throughput-layouts THROUGHPUT_JOBS=2
step throughput-layouts-fault make throughput-layouts-fault THROUGHPUT_JOBS=2

# Flow through global placement, then its checks side by side
# After a failed flow the checks count as failed without running, since each
# would start the flow again.
ci=(make -f Makefile -f scripts/ci.mk NUM_CORES="$flow_cores")
checks=(flow-gate-func flow-gate-shift flow-gate-layout floorplan-check floorplan-check-fault signoff-early)
if step flow-place "${ci[@]}" ci-flow; then
  launch flow-gate-func "${ci[@]}" ci-gate-func
  launch flow-gate-shift "${ci[@]}" ci-gate-shift
  launch flow-gate-layout "${ci[@]}" ci-gate-layout
  launch floorplan-check "${ci[@]}" ci-floorplan
  launch floorplan-check-fault "${ci[@]}" ci-floorplan-fault
  launch signoff-early "${ci[@]}" ci-early
  collect "${checks[@]}"
else
  for name in "${checks[@]}"; do
    echo "not run: the flow through placement failed" > "build/test/$name.log"
    record "$name" 1 0
  done
fi

collect signoff-function

[ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "tests: $passed passed, $failed failed"
[ $failed -eq 0 ]
