#!/usr/bin/env bash
# Lane unit tests at 3 to 8 lanes
set -u
cd "$(dirname "$0")/../../.."

out=${LANES_OUT:-build/lanes/unit}
sources="rtl/bsdet_pkg.sv rtl/clock_gate.sv sim/icg_cell.v rtl/ram_64x256.sv rtl/ram_256x256.sv
  sim/fakeram7_64x256.v sim/fakeram7_256x256.v rtl/chan_store.sv rtl/mac_lane.sv rtl/mac_gram.sv
  rtl/mac_array.sv tb/unit/lanes/lanes_tb.sv"
passed=0
failed=0

# check that the committed cases are what the generator makes
mkdir -p "$out/cases"
python3 tb/unit/lanes/make_cases.py --out "$out/cases" > /dev/null
if diff -rq "$out/cases" tests/cases/unit_lanes > /dev/null; then
  echo "cases: up to date"
  passed=$((passed + 1))
else
  echo "cases: FAIL, tests/cases/unit_lanes differs from make_cases.py"
  failed=$((failed + 1))
fi

# build each lane count
for lanes in 8 4 3 5 6 7; do
  echo "build: LANES=$lanes"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+BSDET_LANES=$lanes \
      --top-module lanes_tb -Mdir "$out/obj$lanes" -o lanes_tb $sources > "$out/build$lanes.log" 2>&1; then
    echo "build: FAIL, see $out/build$lanes.log"
    failed=$((failed + 1))
  fi
done

# run one case; the last word says whether it must pass or fail
run() {
  local lanes=$1 name=$2 want=$3
  shift 3
  local log="$out/$name.log"
  local got=fail
  if [ -x "$out/obj$lanes/lanes_tb" ] && timeout 120 "$out/obj$lanes/lanes_tb" "$@" > "$log" 2>&1 \
      && [ "$(grep -c 'BENCH PASS' "$log")" = 1 ] && ! grep -q 'BENCH FAIL' "$log"; then
    got=pass
  fi
  if [ "$got" = "$want" ]; then
    echo "$name: ok ($got as expected) $(grep -E '^FIGURE|starts|after the reset' "$log" | tr '\n' ' ')"
    passed=$((passed + 1))
  else
    echo "$name: FAIL (expected $want, got $got), see $log"
    failed=$((failed + 1))
  fi
}

run 8 rate8 pass +rate=1 +seed=1
run 8 stall8 pass +engine_stall=60 +grant_stall=70 +gap=30 +seed=2
run 8 choke8 pass +engine_stall=95 +grant_stall=95 +gap=10 +seed=3
run 8 quiet8 pass +agents=0 +seed=4
run 8 reset8 pass +reset_at=1517 +engine_stall=30 +grant_stall=50 +seed=7
run 4 rate4 pass +rate=1 +seed=11
run 4 stall4 pass +engine_stall=60 +grant_stall=70 +gap=30 +seed=12
run 4 choke4 pass +engine_stall=95 +grant_stall=95 +gap=10 +seed=13
run 4 quiet4 pass +agents=0 +seed=14
run 4 reset4 pass +reset_at=1900 +engine_stall=30 +grant_stall=50 +seed=17
run 3 rate3 pass +rate=1 +seed=5
run 3 stall3 pass +engine_stall=70 +grant_stall=70 +gap=30 +seed=6
run 3 reset3 pass +reset_at=2100 +rate=1 +seed=8
run 5 rate5 pass +rate=1 +seed=21
run 6 rate6 pass +rate=1 +seed=22
run 7 rate7 pass +rate=1 +seed=23

# each check must catch a wrong expectation or a slow frame
run 8 bad_record fail +corrupt=17 +seed=1
run 8 bad_column fail +corrupt_column=45 +seed=1
run 8 bad_track fail +corrupt_track=1 +seed=1
run 8 bad_rate fail +rate=1 +engine_stall=95 +seed=1
run 4 bad_column4 fail +corrupt_column=100 +seed=1
run 4 bad_rate4 fail +rate=1 +engine_stall=95 +seed=1

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
