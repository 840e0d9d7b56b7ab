#!/usr/bin/env bash
# ============================================================================
# run_isa.sh
# Runs the instruction tests on the core testbench
# ============================================================================
set -u

bench=$1
images=$2
shift 2

passed=0
failed=0

run() {
    if timeout 60 "$bench" "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

# Each program with random bus stalls, and with none
for test in "$@"; do
    run --name "$test" --program "$images/$test.bin" --seed 7
    run --name "$test/no-stall" --program "$images/$test.bin" --stall 0
done

# clk_ctl reset and core hold in mid-program, during bus traffic
run --name "bus/reset" --program "$images/bus.bin" --reset-at 150 --seed 3
run --name "bus/hold" --program "$images/bus.bin" --hold-at 120 --seed 5
run --name "muldiv/reset" --program "$images/muldiv.bin" --reset-at 400 --seed 9

echo "core-isa: $passed passed, $failed failed"
test "$failed" -eq 0 && test "$passed" -gt 0
