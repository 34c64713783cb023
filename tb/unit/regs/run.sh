#!/bin/sh
# Register port unit test in Verilator
set -u
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/io}/regs
passed=0
failed=0
mkdir -p "$out"

# build the testbench
echo "build: verilator"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module regs_tb -Mdir "$out/obj" -j 4 -f tb/unit/regs/files.f > "$out/build.log" 2>&1; then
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
  if [ -x "$out/obj/Vregs_tb" ] && timeout 300 "$out/obj/Vregs_tb" "$@" > "$log" 2>&1 \
      && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    got=pass
  fi
  if [ "$got" = "$want" ]; then
    echo "$name: ok ($got as expected) $(grep -E '^regs: ' "$log")"
    passed=$((passed + 1))
  else
    echo "$name: FAIL (expected $want, got $got), see $log"
    failed=$((failed + 1))
  fi
}

run seed1 pass +verilator+seed+1
run seed2 pass +verilator+seed+2

# the checker must catch a wrong register value
run bad_value fail +verilator+seed+1 +corrupt

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
