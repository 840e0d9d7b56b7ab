#!/usr/bin/env bash
# ============================================================================
# mutants.sh
# Plant each listed fault and require the testbench to fail
# ============================================================================
set -euo pipefail

list=$1
build=$2
common=$3
waive=(-Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-WIDTHTRUNC
       -Wno-WIDTHEXPAND -Wno-INITIALDLY -Wno-BLKSEQ -Wno-PROCASSINIT
       -Wno-SYNCASYNCNET -Wno-UNUSEDGENVAR)
missed=0
number=0

while IFS=$'\t' read -r file expression fault; do
    [[ -z "$file" || "$file" == \#* ]] && continue
    number=$((number + 1))
    copy=$build/mutant_$number
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp rtl/control/*.sv "$copy/rtl/"
    sed -e "$expression" "$file" > "$copy/rtl/$(basename "$file")"

    # A fault whose line is gone would pass silently, so it counts as a miss
    if cmp -s "$file" "$copy/rtl/$(basename "$file")"; then
        echo "MISS $number $fault: line not found"
        missed=$((missed + 1))
        continue
    fi

    if ! verilator --binary --timing --build-jobs 2 \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${waive[@]}" \
            --top-module tb_control -Itests/unit/control --Mdir "$copy/obj" -o tb_control \
            tests/unit/control/tb_control.sv "$copy"/rtl/*.sv "$common"/*.sv \
            > "$copy/build.log" 2>&1; then
        echo "MISS $number $fault: does not build"
        missed=$((missed + 1))
        continue
    fi

    if timeout 120 "$copy/obj/tb_control" > "$copy/run.log" 2>&1; then
        echo "MISS $number $fault: testbench passed"
        missed=$((missed + 1))
    else
        echo "ok   $number $fault: $(grep -c '^FAIL' "$copy/run.log") checks failed, first: $(grep -m1 '^FAIL\|ERROR' "$copy/run.log")"
    fi
done < "$list"

echo "control mutants: $((number - missed)) passed, $missed failed"
test "$missed" -eq 0
