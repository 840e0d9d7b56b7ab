#!/usr/bin/env bash
# ============================================================================
# mutants.sh
# Plants each listed fault in a copy of the core and requires a test miss
# ============================================================================
set -uo pipefail

list=$1
build=$2
images=$3
generator=$4
shift 4
tests=("$@")

missed=0
number=0

while IFS=$'\t' read -r file expression fault; do
    [[ -z "$file" || "$file" == \#* ]] && continue
    number=$((number + 1))
    copy=$build/mutant_$number
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp rtl/core/*.sv "$copy/rtl/"
    sed -e "$expression" "$file" > "$copy/rtl/$(basename "$file")"

    # A fault whose line is gone would pass silently, so it counts as a miss
    if cmp -s "$file" "$copy/rtl/$(basename "$file")"; then
        echo "MISS $number $fault: line not found"
        missed=$((missed + 1))
        continue
    fi

    if ! verilator --cc --exe --build -j 1 -O0 --top-module control_core --Mdir "$copy/obj" \
            "$copy"/rtl/*.sv "$(pwd)/tests/unit/core/tb_core.cpp" -CFLAGS "-O1 -std=c++17" \
            > "$copy/build.log" 2>&1; then
        echo "MISS $number $fault: does not build"
        missed=$((missed + 1))
        continue
    fi

    tests/unit/core/run_isa.sh "$copy/obj/Vcontrol_core" "$images" "${tests[@]}" > "$copy/run.log" 2>&1
    tests/unit/core/run_random.sh "$copy/obj/Vcontrol_core" "$generator" "$copy/random" 7 60 >> "$copy/run.log" 2>&1
    if ! grep -q '^FAIL' "$copy/run.log"; then
        echo "MISS $number $fault: every test passed"
        missed=$((missed + 1))
    else
        echo "ok   $number $fault: $(grep '^core-isa:' "$copy/run.log"), $(grep '^core-random:' "$copy/run.log"), first: $(grep -m1 '^FAIL' "$copy/run.log")"
    fi
done < "$list"

echo "core mutants: $((number - missed)) passed, $missed failed"
test "$missed" -eq 0
