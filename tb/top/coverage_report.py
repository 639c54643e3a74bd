#!/usr/bin/env python3
"""Line coverage over the design sources, from Verilator coverage files."""

import subprocess
import sys
from pathlib import Path

TARGET = 90.0


def main():
    if len(sys.argv) < 3:
        print("usage: coverage_report.py RTL_DIR COVERAGE.dat... | RTL_DIR LINES.info")
        return 2
    rtl = Path(sys.argv[1]).resolve()
    inputs = [Path(name) for name in sys.argv[2:]]
    for path in inputs:
        if not path.is_file():
            print(f"coverage: {path} missing")
            return 1

    # an lcov file is read as it is, coverage data is merged into one first
    if len(inputs) == 1 and inputs[0].suffix == ".info":
        info = inputs[0]
    else:
        info = inputs[0].parent / "merged.info"
        result = subprocess.run(["verilator_coverage", "--write-info", str(info)] + [str(p) for p in inputs],
                                capture_output=True, text=True)
        if result.returncode != 0 or not info.is_file():
            print(result.stdout + result.stderr)
            print("coverage: verilator_coverage failed")
            return 1

    report = info.parent / "uncovered.txt"

    # a line counts as covered when any instance of it ran
    lines = {}
    source = None
    for row in info.read_text().splitlines():
        if row.startswith("SF:"):
            source = Path(row[3:]).resolve()
        elif row.startswith("DA:"):
            fields = row[3:].split(",")
            if len(fields) < 2 or source is None:
                print(f"coverage: unparsed line {row}")
                return 1
            try:
                relative = str(source.relative_to(rtl))
            except ValueError:
                continue
            key = (relative, int(fields[0]))
            lines[key] = max(lines.get(key, 0), int(fields[1]))
    if not lines:
        print(f"coverage: no lines under {rtl}")
        return 1

    files = {}
    for (name, line), count in lines.items():
        files.setdefault(name, []).append((line, count))
    uncovered = []
    for name in sorted(files):
        entries = files[name]
        hit = sum(1 for _, count in entries if count > 0)
        print(f"coverage: {name:32s} {100.0 * hit / len(entries):5.1f} % of {len(entries)} lines")
        uncovered += [f"{name}:{line}" for line, count in sorted(entries) if count == 0]
    total = len(lines)
    covered = total - len(uncovered)
    print(f"coverage: {100.0 * covered / total:.1f} % of {total} lines over rtl/ "
          f"(release target {TARGET:.0f} %), uncovered lines in {report}")
    report.write_text("\n".join(uncovered) + "\n")
    if 100.0 * covered < TARGET * total:
        print(f"coverage: {covered} of {total} lines is below the release target of {TARGET:.0f} %")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
