#!/bin/sh
# Tracker unit test in Verilator
# usage: tb/unit/tracker/run.sh [seed]
set -e
cd "$(dirname "$0")/../../.."
seed=${1:-1}
out=build/io/tracker
mkdir -p "$out"

# write the cases from the reference model
python3 tb/unit/tracker/gen_cases.py --seed "$seed" --jobs 80 --out "$out/cases_$seed"

# build the testbench
echo "building tracker_tb in $out"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module tracker_tb -Mdir "$out/obj" -j 4 -f tb/unit/tracker/files.f > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

# run it and judge its closing lines
echo "running with seed $seed"
"$out/obj/Vtracker_tb" +verilator+seed+"$seed" +cases="$out/cases_$seed" | tee "$out/run_$seed.log"
grep -q "^BENCH PASS$" "$out/run_$seed.log"
! grep -q "BENCH FAIL\|%Error" "$out/run_$seed.log"
