#!/usr/bin/env python3
"""Run a test command and accept exactly the failures listed in tests/known_failures.csv."""

import csv
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    if len(sys.argv) < 3 or sys.argv[1] != "--":
        print("usage: known_failures.py -- COMMAND...")
        return 2
    with (ROOT / "tests/known_failures.csv").open() as handle:
        listed = {row["test"]: row["reason"] for row in csv.DictReader(handle)}
    result = subprocess.run(sys.argv[2:], capture_output=True, text=True)
    print(result.stdout + result.stderr, end="")
    passed = set(re.findall(r"^PASS (\w+)", result.stdout, re.M))
    failed = set(re.findall(r"^FAIL (\w+)", result.stdout, re.M))
    if not passed and not failed:
        print("known failures: no test results found in the output")
        return 2
    unlisted = sorted(failed - set(listed))
    fixed = sorted(set(listed) & passed)
    for name in sorted(failed & set(listed)):
        print(f"known failure {name}: {listed[name]}")
    for name in unlisted:
        print(f"unlisted failure {name}")
    for name in fixed:
        print(f"listed failure {name} now passes; take it off tests/known_failures.csv")
    if result.returncode not in (0, 1) or unlisted or fixed:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
