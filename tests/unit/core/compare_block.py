#!/usr/bin/env python3
# ============================================================================
# compare_block.py
# Compares core and host block results and checks the budget
# ============================================================================
import struct
import sys

BUDGET_CYCLES = 5_000_000
RESULT_WORDS = 2240
REASONS = ["none", "invalid", "empty", "pivot", "gain", "peak", "residual", "unconfirmed"]
STEPS = ["start-up tables", "case read over the bus", "adaptation block", "result write over the bus",
         "solve alone", "expansion alone", "peak check alone", "table write over the bus"]


def words(path, count):
    with open(path, "rb") as file:
        data = file.read()
    if len(data) < 4 * count:
        sys.exit(f"FAIL {path}: {len(data)} bytes, expected {4 * count}")
    return list(struct.unpack(f"<{count}I", data[:4 * count]))


def main():
    host = words(sys.argv[1], RESULT_WORDS)
    core = words(sys.argv[2], RESULT_WORDS)
    times = words(sys.argv[3], 9)
    passed = 0
    failed = 0

    # Result words: reason, action, table, state, reports
    differences = [k for k in range(RESULT_WORDS) if host[k] != core[k]]
    if differences:
        failed += 1
        first = differences[0]
        print(f"FAIL {len(differences)} result words differ, first at {first}: "
              f"host {host[first]:08x}, core {core[first]:08x}")
    else:
        passed += 1
        print(f"pass {RESULT_WORDS} result words equal, reason {REASONS[host[1]]}, "
              f"write {host[2]}, bank {host[4]}")

    # A block that writes no table compares little
    if host[2] != 1:
        failed += 1
        print("FAIL the case does not write a table")
    else:
        passed += 1
        print("pass the case writes and swaps a table")

    # Cycles of clk_ctl
    for name, value in zip(STEPS, times):
        print(f"     {name:28s} {value:10d} cycles {value / 50e3:8.2f} ms")
    total = times[2] + times[7]
    if total < BUDGET_CYCLES:
        passed += 1
        print(f"pass block and table write take {total} cycles, under {BUDGET_CYCLES}")
    else:
        failed += 1
        print(f"FAIL block and table write take {total} cycles, budget {BUDGET_CYCLES}")

    print(f"checks: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
