#!/usr/bin/env bash
# ============================================================================
# check.sh
# Run one SymbiYosys task and judge its verdict
# ============================================================================
set -euo pipefail

job=$1
task=$2
expect=$3
prefix=$4
file=${5:-}
expression=${6:-}
name=$(basename "$prefix")_$task
workdir=${prefix}_$task
mkdir -p "$(dirname "$prefix")"

command -v sby >/dev/null || { echo "FAIL $name: sby is not installed"; exit 1; }

# Planted fault in a copy of one source, listed in a copy of the job
if [ -n "$file" ]; then
    copy=$prefix.planted/$(basename "$file")
    mkdir -p "$(dirname "$copy")"
    sed -e "$expression" "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
        echo "FAIL $name: planted line not found in $file"
        exit 1
    fi
    sed "s|^$file\$|$copy|" "$job" > "$prefix.sby"
    grep -qx "$copy" "$prefix.sby" || { echo "FAIL $name: $file is not listed in $job"; exit 1; }
    job=$prefix.sby
fi

# Nothing but a verdict of the solver counts, so a time-out is a failure
status=0
timeout 120 sby -f --prefix "$prefix" "$job" "$task" > "$prefix.$task.log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
    echo "FAIL $name: time limit of 120 s reached"
    exit 1
fi
verdict=$(cut -d' ' -f1 "$workdir/status" 2>/dev/null || true)
mode=$(awk '$1 == "mode" { print $2 }' "$workdir/config.sby" 2>/dev/null || true)

case "$verdict" in
    PASS)
        result=pass
        if [ "$mode" = prove ]; then
            grep -q "successful proof by k-induction" "$workdir/logfile.txt" || {
                echo "FAIL $name: passed without an induction proof"; exit 1; }
            steps=$(grep -c "Trying induction in step" "$workdir/engine_0/logfile_induction.txt")
            echo "$name: unbounded, k-induction in $steps steps"
        else
            echo "$name: $(grep -c "reached cover statement" "$workdir/logfile.txt") cover statements reached"
        fi
        ;;
    FAIL)
        # A planted fault counts only with a trace from the initial state
        result=fail
        if [ "$mode" = prove ]; then
            grep -q "returned FAIL for basecase" "$workdir/logfile.txt" || {
                echo "FAIL $name: failed without a counterexample from reset"; exit 1; }
        fi
        grep "summary: *failed assertion .* step\|summary: *unreached cover" "$workdir/logfile.txt" | sed "s/^.*summary: */$name: /"
        ;;
    *)
        echo "FAIL $name: no verdict (status '${verdict:-none}', exit $status), see $prefix.$task.log"
        exit 1
        ;;
esac

if [ "$result" != "$expect" ]; then
    echo "FAIL $name: expected $expect, got $result"
    exit 1
fi
echo "ok   $name: $result as expected"
