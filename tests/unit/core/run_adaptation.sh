#!/usr/bin/env bash
# ============================================================================
# run_adaptation.sh
# Replays each block case on the core and on the host
# ============================================================================
set -u

bench=$1
image=$2
host=$3
build=$4
shift 4

passed=0
failed=0
mkdir -p "$build"

for case in "$@"; do
    name=$(basename "$case" .hex)
    echo "== $name"
    if "$host" "$case" "$build/$name.host.bin" &&
       timeout 300 "$bench" --name "$name" --program "$image" --load "$case@0" \
           --dump "$build/$name.core.bin@0x80000:8960" --dump "$build/$name.times.bin@0xA0000:36" \
           --max-cycles 40000000 --stall 10 &&
       tests/unit/core/compare_block.py "$build/$name.host.bin" "$build/$name.core.bin" "$build/$name.times.bin"
    then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "core-adaptation: $passed passed, $failed failed"
test "$failed" -eq 0 && test "$passed" -gt 0
