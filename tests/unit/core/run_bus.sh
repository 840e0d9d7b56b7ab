#!/usr/bin/env bash
# ============================================================================
# run_bus.sh
# Runs the core behind the register bus of the control unit
# ============================================================================
set -u

bench=$1
images=$2
firmware=$3
host=$4
build=$5
case=$6

passed=0
failed=0
mkdir -p "$build"

run() {
    if timeout 120 "$bench" "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

# The interface forbids taking a request during reset_ctl
run --name "bus/reset-offer" --program "$images/bus.bin" --seed 3

# The rest leave that check out, so that it is reported once
for test in alu branch memory muldiv bus counters halt_unmapped; do
    run --name "$test/on-bus" --program "$images/$test.bin" --seed 3 --no-reset-offer-check
done
run --name "bus/reset/on-bus" --program "$images/bus.bin" --reset-at 150 --seed 5 --no-reset-offer-check
run --name "bus/hold/on-bus" --program "$images/bus.bin" --hold-at 150 --seed 5 --no-reset-offer-check

# One block replayed over the bus
name=$(basename "$case" .hex)
if "$host" "$case" "$build/$name.host.bin" &&
   timeout 300 "$bench" --name "$name/on-bus" --program "$firmware" --load "$case@0" \
       --dump "$build/$name.core.bin@0x80000:8960" --dump "$build/$name.times.bin@0xA0000:36" \
       --max-cycles 40000000 --stall 10 --no-reset-offer-check &&
   tests/unit/core/compare_block.py "$build/$name.host.bin" "$build/$name.core.bin" "$build/$name.times.bin"
then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi

echo "core-bus: $passed passed, $failed failed"
test "$failed" -eq 0
