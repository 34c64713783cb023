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

# build the bench
mkdir -p "$build"
echo "control: building in $build"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module control_tb --Mdir "$build" -o control_tb \
    rtl/bsdet_pkg.sv rtl/reset_sync.sv rtl/clock_gate.sv sim/icg_cell.v \
    rtl/sched.sv rtl/loader.sv rtl/detout.sv tb/unit/control/control_tb.sv \
    > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "control: build failed"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

# run each test and judge it by its verdict line
passed=0
failed=0
for test in "${tests[@]}"; do
  log="$build/$test.log"
  echo "control: running $test"
  "$build/control_tb" "+test=$test" +seed=1 > "$log" 2>&1
  status=$?
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -qE "FAIL|Assertion failed|%Error" "$log"; then
    passed=$((passed + 1))
    echo "control: $test passed"
  else
    failed=$((failed + 1))
    grep -E "FAIL|Error|Assertion" "$log" | head -n 10
    echo "control: $test failed (exit $status, log $log)"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
