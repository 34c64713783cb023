#!/bin/sh
# Tracker unit test in Verilator
set -u
cd "$(dirname "$0")/../../.."
out=build/tracker/unit
cases=tests/cases/unit_tracker
passed=0
failed=0
mkdir -p "$out"

# check that the committed cases are what the generator makes
echo "cases: regenerating from the reference model"
if python3 tb/unit/tracker/gen_cases.py --out "$out/cases" > "$out/cases.log" 2>&1 \
    && diff -rq "$out/cases" "$cases" > /dev/null; then
  echo "cases: up to date"
  passed=$((passed + 1))
else
  echo "cases: FAIL, $cases differs from gen_cases.py (see $out/cases.log)"
  failed=$((failed + 1))
fi

# build the testbench
echo "build: verilator"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module tracker_tb -Mdir "$out/obj" -j 4 -f tb/unit/tracker/files.f > "$out/build.log" 2>&1; then
  echo "build: FAIL, see $out/build.log"
  failed=$((failed + 1))
fi

# run one case; the second word says whether it must pass or fail
run() {
  name=$1
  want=$2
  shift 2
  log="$out/$name.log"
  got=fail
  if [ -x "$out/obj/Vtracker_tb" ] && timeout 300 "$out/obj/Vtracker_tb" +cases="$cases" "$@" > "$log" 2>&1 \
      && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    got=pass
  fi
  if [ "$got" = "$want" ]; then
    echo "$name: ok ($got as expected)"
    grep -E '^cycles a job' "$log" | sed 's/^/  /'
    passed=$((passed + 1))
  else
    echo "$name: FAIL (expected $want, got $got), see $log"
    failed=$((failed + 1))
  fi
}

run free_store pass +verilator+seed+1 +grant_percent=100 +busy_percent=0
run busy_store pass +verilator+seed+2
run busier_store pass +verilator+seed+3 +grant_percent=50 +busy_percent=5
# the lanes' reads take the bank 32 cycles of every 56-cycle frame
run framed_store pass +verilator+seed+4 +grant_percent=100 +busy_percent=0 +frame_busy=32

# the checker must catch one wrong row
run bad_row fail +verilator+seed+1 +corrupt=100

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
