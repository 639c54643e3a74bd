#!/usr/bin/env python3
"""Check the packed design: every resource fits and the expected primitives are there."""

import argparse
import re
import sys
from pathlib import Path

# exact counts that follow from the pin plan and the clock plan
EXACT = {
    "TRELLIS_IO": 89,
    "EHXPLLL": 1,
    "IOLOGIC": 52,
    "DCCA": 11,
}
# block RAMs: 2 transmit FIFOs, 32 lane, 64 table and 16 queue, control beside them
MINIMUM = {"DP16KD": 114}
ZERO = ["MULT18X18D", "ALU54B"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pack_log", type=Path)
    parser.add_argument("synth_log", type=Path)
    args = parser.parse_args()
    failures = []
    try:
        pack = args.pack_log.read_text(errors="replace")
        synth = args.synth_log.read_text(errors="replace")
    except OSError as error:
        print(f"pack: error: {error}")
        return 2

    if "Program finished normally" not in pack:
        failures.append("nextpnr did not finish normally")
    used = {}
    for match in re.finditer(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%", pack):
        used[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not used:
        print("pack: error: no utilization section in the pack log")
        return 2
    for name, (count, available) in sorted(used.items()):
        if count > available:
            failures.append(f"{name}: {count} used of {available}")
    for name, want in EXACT.items():
        got = used.get(name, (None, None))[0]
        if got != want:
            failures.append(f"{name}: {got}, expected {want}")
    for name, want in MINIMUM.items():
        got = used.get(name, (0, 0))[0]
        if got < want:
            failures.append(f"{name}: {got}, expected at least {want}")
    for name in ZERO:
        if used.get(name, (0, 0))[0]:
            failures.append(f"{name}: used, but the design uses no multipliers")

    if "End of script" not in synth:
        failures.append("synthesis log has no end of script")
    if re.search(r"Latch inferred for signal", synth):
        failures.append("synthesis inferred a latch")
    for warning in re.findall(r"^Warning: .*", synth, re.M):
        if "Replacing memory" in warning or "combinational loop" in warning.lower():
            failures.append(f"synthesis: {warning}")

    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "DCCA", "TRELLIS_IO", "IOLOGIC"):
        if name in used:
            print(f"pack: {name:<14} {used[name][0]:6d} of {used[name][1]:6d}")
    for failure in failures:
        print(f"pack: {failure}")
    checks = len(EXACT) + len(MINIMUM) + len(ZERO) + 3
    print(f"pack: {checks - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
