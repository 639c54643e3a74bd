#!/usr/bin/env python3
"""Planted faults: draw rows into tests/mutations.csv, or run every row and expect a catch.

Each row names a file, a line, an operator from the fixed list below, the original
line text and the faulty text, and the check that must fail on the faulty copy. Rows
are only ever appended. A row marked equivalent stays in the table and is not run.
"""

import argparse
import concurrent.futures
import csv
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests/mutations.csv"
WORK = ROOT / "build/mutate"
FIELDS = ["id", "file", "line", "operator", "original", "faulty", "check", "status"]

RTL_OPERATORS = ["equality", "relational", "constant", "logic", "negate"]
CONSTRAINT_OPERATORS = ["drop_line", "io_type", "frequency"]


def mutate_line(text, operator, rng):
    """Return the faulty text, or None when the operator does not apply."""
    code, sep, comment = text.partition("//")
    if operator == "equality":
        spots = [m for m in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code)]
        swap = {"==": "!=", "!=": "=="}
    elif operator == "relational":
        # only inside parentheses, so a nonblocking assignment is never taken
        depth, inside = 0, []
        for position, char in enumerate(code):
            depth += char == "("
            depth -= char == ")"
            inside.append(depth > 0)
        spots = [m for m in re.finditer(r"(?<![<>=])(<=|>=|<|>)(?![<>=])", code)
                 if inside[m.start()]]
        swap = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
    elif operator == "constant":
        # numbers inside brackets are widths and indices, which mostly do not build
        depth, inside = 0, []
        for char in code:
            depth += char == "["
            depth -= char == "]"
            inside.append(depth > 0)
        spots = [m for m in re.finditer(r"(?<![\w'.])(\d+)(?![\w'.])", code)
                 if not inside[m.start()]]
        swap = None
    elif operator == "logic":
        spots = [m for m in re.finditer(r"(&&|\|\|)", code)]
        swap = {"&&": "||", "||": "&&"}
    elif operator == "negate":
        match = re.search(r"\bif\s*\((.*)\)", code)
        if not match:
            return None
        faulty = code[:match.start(1)] + "!(" + match.group(1) + ")" + code[match.end(1):]
        return faulty + sep + comment
    elif operator == "drop_line":
        return "" if code.strip() else None
    elif operator == "io_type":
        if "LVCMOS25" in code:
            return text.replace("LVCMOS25", "LVCMOS33")
        if "LVCMOS33" in code:
            return text.replace("LVCMOS33", "LVCMOS25")
        return None
    elif operator == "frequency":
        match = re.search(r"(\d+(\.\d+)?) MHz", code)
        if not match:
            return None
        value = float(match.group(1)) / 2
        return text[:match.start(1)] + f"{value:g}" + text[match.end(1):]
    else:
        raise ValueError(f"unknown operator {operator}")
    if not spots:
        return None
    spot = rng.choice(spots)
    if swap is None:
        new = str(int(spot.group(1)) + 1)
    else:
        new = swap[spot.group(1)]
    return code[:spot.start(1)] + new + code[spot.end(1):] + sep + comment


def read_table():
    if not TABLE.is_file():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    files = [Path(f) for f in args.files]
    operators = CONSTRAINT_OPERATORS if args.kind == "constraint" else RTL_OPERATORS
    added = 0
    attempts = 0
    while added < args.count:
        attempts += 1
        if attempts > 10000:
            print("mutate: no applicable line found")
            return 2
        path = rng.choice(files)
        lines = (ROOT / path).read_text().splitlines()
        index = rng.randrange(len(lines))
        original = lines[index]
        stripped = original.strip()
        if not stripped or stripped.startswith(("//", "#", "import", "module", "end")):
            continue
        operator = rng.choice(operators)
        faulty = mutate_line(original, operator, rng)
        if faulty is None or faulty == original:
            continue
        check = args.check.format(unit=path.parts[1] if len(path.parts) > 1 else "")
        rows.append({"id": str(len(rows) + 1), "file": str(path), "line": str(index + 1),
                     "operator": operator, "original": original, "faulty": faulty,
                     "check": check, "status": "active"})
        added += 1
        print(f"mutate: drew row {len(rows)}: {path}:{index + 1} {operator}")
    write_table(rows)
    return 0


def copy_tree(dest):
    if dest.exists():
        shutil.rmtree(dest)
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                           check=True).stdout.split()
    for name in files:
        source = ROOT / name
        if not source.is_file():
            continue
        target = dest / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
    (dest / "build").mkdir()


def check_row(row):
    """Apply one row to a copy of the tree and run its check; True when caught."""
    dest = WORK / f"row{row['id']}"
    copy_tree(dest)
    path = dest / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    index = int(row["line"]) - 1
    if index >= len(lines) or lines[index].rstrip("\n") != row["original"]:
        return False, (f"row {row['id']}: line {row['file']}:{row['line']} has changed; "
                       "update the table (a row leaves it only if its line is gone)")
    lines[index] = row["faulty"] + "\n" if row["faulty"] else ""
    path.write_text("".join(lines))
    start = time.time()
    try:
        result = subprocess.run(row["check"], shell=True, cwd=dest, capture_output=True,
                                text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        return False, f"row {row['id']}: '{row['check']}' timed out"
    seconds = time.time() - start
    (dest / "check.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return True, f"row {row['id']} caught by '{row['check']}' in {seconds:.0f} s"
    return False, (f"row {row['id']} NOT caught by '{row['check']}' "
                   f"({row['file']}:{row['line']} {row['operator']})")


def run(args):
    rows = read_table()
    active = [row for row in rows if row["status"] == "active"]
    if len(active) < 3:
        print(f"mutate: only {len(active)} active rows, at least 3 are needed")
        print("mutate: 0 passed, 1 failed")
        return 1
    for row in rows:
        if row["status"] != "active":
            print(f"mutate: row {row['id']} not run: {row['status']}")
    chosen = [row for row in active if not args.only or row["id"] in args.only]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(check_row, chosen))
    for caught, message in results:
        print(f"mutate: {message}")
    caught = sum(1 for ok, _ in results if ok)
    missed = len(results) - caught
    print(f"mutate: {caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--kind", choices=["rtl", "constraint"], default="rtl")
    draw_parser.add_argument("--check", required=True)
    draw_parser.add_argument("files", nargs="+")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
