#!/usr/bin/env bash
# Lane count check
set -u
cd "$(dirname "$0")/.."

out=build/check_lanes
mkdir -p "$out"
files=$(python3 -c 'import json, glob
d = json.load(open("design.json"))
seen = []
for pattern in d["files"]:
    for name in sorted(glob.glob(pattern)):
        if name not in seen:
            seen.append(name)
print(" ".join(seen))')
passed=0
failed=0

# elaborate the top at one lane count; the last word says whether it must pass
elaborate() {
  local lanes=$1 want=$2
  local log="$out/lanes$lanes.log"
  local got=fail
  if verilator --lint-only -Wno-lint -Wno-style +define+BSDET_LANES=$lanes \
      --top-module bsdet $files sim/*.v > "$log" 2>&1; then
    got=pass
  fi
  if [ "$want" = fail ] && [ "$got" = fail ] && ! grep -q "LANES must lie from 3 to 8" "$log"; then
    got="fail without the range message"
  fi
  if [ "$got" = "$want" ]; then
    echo "lanes $lanes: ok, elaboration gives ${got} as expected"
    passed=$((passed + 1))
  else
    echo "lanes $lanes: FAIL, expected $want, got $got (see $log)"
    failed=$((failed + 1))
  fi
}

elaborate 4 pass
elaborate 8 pass
elaborate 3 pass
elaborate 9 fail
elaborate 2 fail

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
