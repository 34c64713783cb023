#!/usr/bin/env bash
# Sequencer, loader and output stage unit tests

set -u
cd "$(dirname "$0")/../../.."

build=${UNIT_BUILD:-build/control}/verilator

# run the named tests, or all of them
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(fullrate loads abort framing small reset markers)
fi

# Build at the slice's 4 lanes and at 8, whose 33 blocks give the block
# numbers from 16 up that 4 lanes never reach.
lane_counts=(4 8)
passed=0
failed=0
for lanes in "${lane_counts[@]}"; do
  mkdir -p "$build/lanes$lanes"
  echo "control: building at $lanes lanes in $build/lanes$lanes"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 +define+BSDET_LANES=$lanes \
      --top-module control_tb --Mdir "$build/lanes$lanes" -o control_tb \
      rtl/bsdet_pkg.sv rtl/reset_sync.sv rtl/clock_gate.sv sim/icg_cell.v \
      rtl/sched.sv rtl/loader.sv rtl/detout.sv tb/unit/control/control_tb.sv \
      > "$build/lanes$lanes/build.log" 2>&1; then
    tail -n 30 "$build/lanes$lanes/build.log"
    echo "control: build at $lanes lanes failed"
    failed=$((failed + ${#tests[@]}))
    continue
  fi

  # run each test and judge it by its verdict line
  for test in "${tests[@]}"; do
    log="$build/lanes$lanes/$test.log"
    echo "control: running $test at $lanes lanes"
    "$build/lanes$lanes/control_tb" "+test=$test" +seed=1 > "$log" 2>&1
    status=$?
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -qE "FAIL|Assertion failed|%Error" "$log"; then
      passed=$((passed + 1))
      echo "control: $test at $lanes lanes passed"
    else
      failed=$((failed + 1))
      grep -E "FAIL|Error|Assertion" "$log" | head -n 10
      echo "control: $test at $lanes lanes failed (exit $status, log $log)"
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
