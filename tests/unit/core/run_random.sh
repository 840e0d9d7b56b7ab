#!/usr/bin/env bash
# ============================================================================
# run_random.sh
# Runs random programs and compares the bus RAM with the interpreter
# ============================================================================
set -u

bench=$1
generator=$2
build=$3
seed=$4
count=$5

mkdir -p "$build"
"$generator" "$seed" "$count" "$build" > /dev/null || { echo "core-random: generator failed"; exit 1; }

passed=0
failed=0
for n in $(seq 0 $((count - 1))); do
    program=$build/random_$n
    if timeout 60 "$bench" --name "random_$n" --program "$program.bin" --dump "$program.core@0:2048" \
            --seed "$n" > "$program.log" 2>&1 && cmp -s "$program.core" "$program.expect"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "FAIL random_$n: $(tail -1 "$program.log")"
    fi
done

echo "core-random: $passed passed, $failed failed"
test "$failed" -eq 0 && test "$passed" -gt 0
