#!/usr/bin/env bash
# ============================================================================
# murphi_check.sh
# Run one Murphi model and compare its verdict
# ============================================================================
set -euo pipefail

model=$1
expect=$2
build=$3
name=$(basename "$model" .m)
mkdir -p "$build"

command -v rumur >/dev/null || { echo "FAIL $name: rumur is not installed"; exit 1; }
rumur --output "$build/$name.c" "$model"
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# A run cut off by the time limit or ending without a verdict fails
status=0
timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
    echo "FAIL $name: time limit of 300 s reached"
    exit 1
fi
summary=$(grep "states, .* rules fired" "$build/$name.log" | tr -s ' \t' ' ' || true)

if grep -q "No error found" "$build/$name.log"; then
    result=pass
    reason=""
elif grep -q "error(s) found" "$build/$name.log"; then
    result=fail
    reason=$(grep -m1 -E "Assertion failed|Invariant .* failed|liveness property .* violated|deadlock" \
             "$build/$name.log" | sed 's/^[[:space:]]*//' || true)
else
    echo "FAIL $name: verifier ended without a verdict (exit $status)"
    exit 1
fi

if [ "$result" != "$expect" ]; then
    echo "FAIL $name: expected $expect, got $result $reason"
    exit 1
fi
echo "ok   $name: $result as expected,$summary ${reason}"
