#!/usr/bin/env python3
"""Run a check on a bad input and pass only when the check rejects it."""

import subprocess
import sys


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        print("usage: check_fails.py NAME -- COMMAND...")
        return 2
    name, command = sys.argv[1], sys.argv[3:]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"{name} bad input: could not run: {error}")
        return 2
    # exit 1 is the checks' own rejection; anything else is a crash or usage error
    if result.returncode == 1:
        print(f"{name} bad input rejected: 1 passed, 0 failed")
        return 0
    print(result.stdout + result.stderr)
    print(f"{name} bad input: exit {result.returncode}, expected 1: 0 passed, 1 failed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
