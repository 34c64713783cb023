#!/usr/bin/env bash
# Search engine unit tests
set -u
cd "$(dirname "$0")/../../.."

out=${UNIT_BUILD:-build/search}/unit
passed=0
failed=0
mkdir -p "$out"

# check that the committed vectors are what the generator makes
echo "vectors: regenerating from the reference model"
if python3 tb/unit/search/gen_vectors.py --out "$out/cases" > "$out/vectors.log" 2>&1 \
    && diff -rq "$out/cases" tests/cases/unit_search > /dev/null; then
  echo "vectors: up to date"
  passed=$((passed + 1))
else
  echo "vectors: FAIL, tests/cases/unit_search differs from gen_vectors.py (see $out/vectors.log)"
  failed=$((failed + 1))
fi

# build the testbench
echo "build: verilator"
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module search_tb \
    -Mdir "$out/obj" -o search_tb -f tb/unit/search/search_tb.f > "$out/build.log" 2>&1; then
  echo "build: FAIL, see $out/build.log"
  failed=$((failed + 1))
fi

# run one case; the last word says whether it must pass or fail
run() {
  local name=$1 want=$2
  shift 2
  local log="$out/$name.log"
  local got=fail
  if [ -x "$out/obj/search_tb" ] && timeout 120 "$out/obj/search_tb" "$@" > "$log" 2>&1 \
      && [ "$(grep -c 'BENCH PASS' "$log")" = 1 ] && ! grep -q 'BENCH FAIL' "$log"; then
    got=pass
  fi
  if [ "$got" = "$want" ]; then
    echo "$name: ok ($got as expected) $(grep -E '^search_tb: .*vectors checked|^FIGURE' "$log" | tr '\n' ' ')"
    passed=$((passed + 1))
  else
    echo "$name: FAIL (expected $want, got $got), see $log"
    failed=$((failed + 1))
  fi
}

run seed1 pass +seed=1
run seed2 pass +seed=2
run rate pass +seed=1 +rate
run reset_late pass +seed=3 +reset_at=3000
run reset_early pass +seed=4 +reset_at=900

# each check must catch a wrong expectation or a wrong Gram column
run bad_result fail +seed=1 +corrupt=17
run bad_column fail +seed=1 +corrupt_gram=100

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
