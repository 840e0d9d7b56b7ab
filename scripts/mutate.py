#!/usr/bin/env python3
# ============================================================================
# mutate.py
# Draws and runs planted faults against the checks
# ============================================================================
"""Planted-fault runner.

draw  adds rows to tests/mutations.tsv, picking a line and an operator with a
      seeded generator. Rows are only ever added.
run   applies each row to a fresh copy of the tree and runs its check, which
      must fail. A row whose line has changed is reported as gone.
"""

import argparse
import concurrent.futures
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TABLE = os.path.join(ROOT, "tests", "mutations.tsv")
COLUMNS = ["id", "file", "line", "operator", "digest", "check"]

# ----------------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------------

# Each operator maps a source line to a changed line, or None where it does
# not apply. The list is fixed: new operators are appended, never edited.

def op_equality(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def outside_brackets(line, position):
    return line.count("[", 0, position) == line.count("]", 0, position)


def op_relational(line):
    # '<=' counts only inside an if condition, where it cannot be an assignment
    for pattern, new in ((r"(?<![<>=!])>=", "<"), (r"(?<![<>=-])>(?![>=])", "<="),
                         (r"(?<![<])<(?![<=])", ">=")):
        match = re.search(pattern, line)
        if match and outside_brackets(line, match.start()):
            return line[:match.start()] + new + line[match.end():]
    condition = re.search(r"\bif\s*\((.*)\)", line)
    if condition:
        match = re.search(r"(?<![<>])<=", condition.group(1))
        if match:
            start = condition.start(1) + match.start()
            return line[:start] + ">" + line[start + 2:]
    return None


def op_arithmetic(line):
    for match in re.finditer(r"(?<=[\w\)\]])\s*([+-])\s*(?=[\w\(\{])", line):
        if outside_brackets(line, match.start(1)) and "'" not in line[max(0, match.start() - 1):match.start(1)]:
            sign = "-" if match.group(1) == "+" else "+"
            return line[:match.start(1)] + sign + line[match.end(1):]
    return None


def op_constant(line):
    for match in re.finditer(r"(?<![\w'.])(\d+)(?![\w'.])", line):
        if outside_brackets(line, match.start(1)):
            value = int(match.group(1))
            return line[:match.start(1)] + str(value + 1) + line[match.end(1):]
    return None


def op_logic(line):
    for old, new in (("&&", "||"), ("||", "&&"), (" & ", " | "), (" | ", " & ")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def op_negate_condition(line):
    match = re.search(r"\bif\s*\((.*)\)\s*(begin)?\s*$", line.rstrip())
    if not match:
        return None
    return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


def op_io_type(line):
    if "IO_TYPE=LVDS" in line:
        return line.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", 1)
    if "IO_TYPE=LVCMOS25" in line:
        return line.replace("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33", 1)
    return None


def op_site(line):
    match = re.search(r'SITE\s+"([A-Z]+)(\d+)"', line)
    if not match:
        return None
    return line[:match.start(2)] + str(int(match.group(2)) + 1) + line[match.end(2):]


def op_frequency(line):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\S+\s+)([\d.]+)", line)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]


OPERATORS = {
    "equality": op_equality,
    "relational": op_relational,
    "arithmetic": op_arithmetic,
    "constant": op_constant,
    "logic": op_logic,
    "negate_condition": op_negate_condition,
    "io_type": op_io_type,
    "site": op_site,
    "frequency": op_frequency,
}

RTL_OPERATORS = ["equality", "relational", "arithmetic", "constant", "logic", "negate_condition"]
CONSTRAINT_OPERATORS = ["io_type", "site", "frequency"]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    with open(TABLE) as handle:
        for text in handle:
            if text.startswith("#") or not text.strip():
                continue
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"mutations.tsv: unparsed row: {text!r}")
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def digest(text):
    return hashlib.sha1(text.rstrip("\n").encode()).hexdigest()[:12]


def eligible_lines(path, operators):
    with open(os.path.join(ROOT, path)) as handle:
        lines = handle.readlines()
    found = []
    for number, text in enumerate(lines, start=1):
        stripped = text.strip()
        if not stripped or stripped.startswith(("//", "#", "*", "/*")):
            continue
        if re.match(r"(module|endmodule|import|include|`|localparam\s+string)", stripped):
            continue
        for name in operators:
            if OPERATORS[name](text) not in (None, text):
                found.append((number, name, text))
    return found

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def parse_targets(specs):
    # "path=check" pairs: a file, or a folder of .sv files, and the make target that must fail
    targets = []
    for spec in specs:
        path, check = spec.split("=", 1)
        full = os.path.join(ROOT, path)
        if os.path.isdir(full):
            files = sorted(os.path.join(path, name) for name in os.listdir(full) if name.endswith(".sv"))
        elif os.path.isfile(full):
            files = [path]
        else:
            raise SystemExit(f"mutate: no such file or folder: {path}")
        targets.append((files, check))
    return targets


def command_draw(arguments):
    rows = read_table()
    generator = random.Random(arguments.seed)
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    added = []
    for files, check in parse_targets(arguments.target):
        for _ in range(arguments.count):
            path = generator.choice(files)
            operators = CONSTRAINT_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
            candidates = eligible_lines(path, operators)
            taken = {(row["file"], row["line"], row["operator"]) for row in rows + added}
            candidates = [c for c in candidates if (path, str(c[0]), c[1]) not in taken]
            if not candidates:
                raise SystemExit(f"mutate: nothing left to draw in {path}")
            number, operator, text = generator.choice(candidates)
            added.append({"id": f"M{next_id:03d}", "file": path, "line": str(number),
                          "operator": operator, "digest": digest(text), "check": check})
            next_id += 1
    new_file = not os.path.exists(TABLE)
    with open(TABLE, "a") as handle:
        if new_file:
            handle.write("# Planted faults, drawn by scripts/mutate.py draw. Rows are only added.\n")
            handle.write("#" + "\t".join(COLUMNS) + "\n")
        for row in added:
            handle.write("\t".join(row[c] for c in COLUMNS) + "\n")
    for row in added:
        print("drew", " ".join(row[c] for c in COLUMNS))


def run_row(row, arguments):
    with open(os.path.join(ROOT, row["file"])) as handle:
        lines = handle.readlines()
    index = int(row["line"]) - 1
    where = f"{row['file']}:{row['line']} {row['operator']}"
    if index >= len(lines) or digest(lines[index]) != row["digest"]:
        return "gone", f"{row['id']}: line gone from {where}; remove the row and draw again"
    changed = OPERATORS[row["operator"]](lines[index])
    work = os.path.join(arguments.build, row["id"])
    shutil.rmtree(work, ignore_errors=True)
    copy_tree(work)
    if arguments.reuse:
        shutil.copytree(arguments.reuse, os.path.join(work, "build", os.path.basename(arguments.reuse)))
    lines[index] = changed
    with open(os.path.join(work, row["file"]), "w") as handle:
        handle.writelines(lines)
    log = os.path.join(arguments.build, row["id"] + ".log")
    with open(log, "w") as output:
        # A mutant that does not lint is not a fault the checks should see
        if row["file"].endswith(".sv"):
            built = subprocess.run(["make", "-C", work, f"BUILD={work}/build", "lint"],
                                   stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
            if built.returncode != 0:
                return "unbuilt", f"{row['id']}: does not build ({where}); remove the row and draw again"
        result = subprocess.run(["make", "-C", work, f"BUILD={work}/build", row["check"]],
                                stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    if result.returncode != 0:
        return "caught", f"{row['id']}: caught by {row['check']} ({where})"
    return "missed", f"{row['id']}: MISSED by {row['check']} ({where})\n    changed line: {changed.strip()}"


def command_run(arguments):
    rows = read_table()
    if arguments.only:
        rows = [row for row in rows if row["id"] in arguments.only]
    if not rows:
        print("mutate: the table has no rows to run")
        return 1
    os.makedirs(arguments.build, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(lambda row: run_row(row, arguments), rows))
    for _, text in outcomes:
        print(text)
    counts = {kind: sum(1 for outcome, _ in outcomes if outcome == kind)
              for kind in ("caught", "missed", "gone", "unbuilt")}
    print(f"mutations: {counts['caught']} passed, {counts['missed'] + counts['gone'] + counts['unbuilt']} failed")
    return 0 if counts["caught"] == len(rows) and counts["caught"] >= 3 else 1


def copy_tree(work):
    # Copy the tracked files only, so that no build output leaks into the mutant
    files = subprocess.run(["git", "-C", ROOT, "ls-files", "-z"], check=True,
                           capture_output=True).stdout.decode().split("\0")
    for name in filter(None, files):
        source = os.path.join(ROOT, name)
        if not os.path.exists(source):
            continue
        target = os.path.join(work, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    draw = sub.add_parser("draw")
    draw.add_argument("--seed", type=int, required=True)
    draw.add_argument("--count", type=int, default=1)
    draw.add_argument("target", nargs="+", help="path=make-target")
    run = sub.add_parser("run")
    run.add_argument("--build", required=True)
    run.add_argument("--timeout", type=int, default=900)
    run.add_argument("--only", nargs="*")
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("--reuse", help="a built folder copied into each mutant's build folder")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        command_draw(arguments)
        return 0
    return command_run(arguments)


if __name__ == "__main__":
    sys.exit(main())
