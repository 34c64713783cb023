#!/bin/sh
# Register port unit test in Verilator
# usage: tb/unit/regs/run.sh [seed]
set -e
cd "$(dirname "$0")/../../.."
seed=${1:-1}
out=build/io/regs
mkdir -p "$out"

# build the testbench
echo "building regs_tb in $out"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module regs_tb -Mdir "$out/obj" -j 4 -f tb/unit/regs/files.f > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

# run it and judge its closing lines
echo "running with seed $seed"
"$out/obj/Vregs_tb" +verilator+seed+"$seed" | tee "$out/run_$seed.log"
grep -q "^BENCH PASS$" "$out/run_$seed.log"
! grep -q "BENCH FAIL\|%Error" "$out/run_$seed.log"
