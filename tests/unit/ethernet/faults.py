#!/usr/bin/env python3
# ============================================================================
# faults.py
# Planted faults the Ethernet testbench must catch
# ============================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

# Each fault is one literal replacement in one RTL file
FAULTS = [
    ("no_clear_on_read", "rtl/fifo/carrier_fifo.sv",
     "assign clear_enable = clearing;",
     "assign clear_enable = 1'b0;"),
    ("late_edge_accepted", "rtl/fifo/carrier_fifo.sv",
     "late        <= lead == '0 || lead[31];",
     "late        <= lead[31];"),
    ("fcs_ignored", "rtl/ethernet/mac_receive.sv",
     "bad_fcs  <= crc != CRC_RESIDUE;",
     "bad_fcs  <= 1'b0;"),
]


def main():
    parser = argparse.ArgumentParser(description="Build and run the testbench on each planted fault")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--bench", required=True, help="testbench source")
    parser.add_argument("--model", nargs="+", required=True, help="model sources")
    parser.add_argument("--include", required=True, help="model include folder")
    parser.add_argument("--parameters", default="", help="Verilator parameter options of the bench")
    parser.add_argument("rtl", nargs="+", help="RTL sources in build order")
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build)
    missed = 0
    for name, target, original, planted in FAULTS:
        folder = build / name
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "rtl").mkdir(parents=True)

        # Copy every source, planting the fault in its own file
        sources = []
        found = False
        for path in arguments.rtl:
            text = pathlib.Path(path).read_text()
            if path == target:
                # Runs of spaces are matched loosely, so aligning a column keeps the fault
                pattern = re.compile(r"\s+".join(map(re.escape, original.split())))
                if len(pattern.findall(text)) != 1:
                    print(f"{name}: line not found once in {target}")
                    return 1
                text = pattern.sub(lambda match: planted, text)
                found = True
            copy = folder / "rtl" / pathlib.Path(path).name
            copy.write_text(text)
            sources.append(str(copy))
        if not found:
            print(f"{name}: {target} is not among the sources")
            return 1

        command = ["verilator", "--cc", "--exe", "--build", "-j", "2", "-Wno-fatal",
                   "--top-module", "ethernet_subsystem", *arguments.parameters.split(), "--Mdir", str(folder / "obj"),
                   "-o", "bench", "-CFLAGS", f"-std=c++17 -O1 -ffp-contract=off -I{arguments.include}"]
        command += sources + [str(pathlib.Path(p).resolve()) for p in [arguments.bench] + arguments.model]
        built = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if built.returncode != 0:
            print(f"{name}: build failed")
            print(built.stdout[-2000:])
            return 1

        run = subprocess.run([str(folder / "obj" / "bench")], stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True)
        (folder / "run.log").write_text(run.stdout)
        failed_checks = [line for line in run.stdout.splitlines() if line.endswith("FAIL")]
        if run.returncode != 0 and failed_checks:
            print(f"{name:<22} caught: {failed_checks[0].split('  ')[0].strip()}")
        else:
            print(f"{name:<22} MISSED")
            missed += 1

    print(f"planted faults: {len(FAULTS) - missed} of {len(FAULTS)} caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
