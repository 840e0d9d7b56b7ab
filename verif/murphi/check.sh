#!/usr/bin/env bash
# ============================================================================
# check.sh
# Build and run one Murphi model with rumur
# ============================================================================
set -euo pipefail

model=$1
expect=$2
build=$3
name=$(basename "$model" .m)
mkdir -p "$build"

command -v rumur >/dev/null || { echo "FAIL $name: rumur is not installed"; exit 1; }
# Two threads, because the build machine is shared
rumur --threads 2 --output "$build/$name.c" "$model"
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# A verifier that is cut off by the time limit counts as a failure
status=0
timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
{ grep "states, .* rules fired" "$build/$name.log" || true; } | sed "s/^/$name: /"

if [ "$status" -eq 124 ]; then
    echo "FAIL $name: time limit of 300 s reached"
    exit 1
fi
if grep -q "No error found" "$build/$name.log"; then
    result=pass
elif grep -q "error(s) found" "$build/$name.log"; then
    result=fail
    grep -m1 -A3 "error trace for the error" "$build/$name.log" | grep -v "error trace\|^[[:space:]]*$" | head -1 | sed "s/^[[:space:]]*/$name: /"
else
    echo "FAIL $name: verifier ended without a verdict (exit $status)"
    exit 1
fi

if [ "$result" != "$expect" ]; then
    echo "FAIL $name: expected $expect, got $result"
    exit 1
fi
echo "ok   $name: $result as expected"
