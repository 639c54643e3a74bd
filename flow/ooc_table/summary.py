#!/usr/bin/env python3
"""Summary of the out-of-context runs of table_bank: one line per run, then
the critical path of each run with its routing hops over 0.3 ns."""

import json
import re
import sys
from pathlib import Path

out = Path(sys.argv[1])
target = float(sys.argv[2])
rows = []
paths = []
failed = False

for report in sorted(out.glob("*.json")):
    if report.name == "table_bank.json":
        continue
    run = report.stem
    log = out / f"{run}.log"
    status = out / f"{run}.status"
    data = json.loads(report.read_text())
    fmax = data["fmax"]["clk"]["achieved"]
    used = {name: value["used"] for name, value in data["utilization"].items() if value["used"]}
    seconds = status.read_text().split()[-1] if status.exists() else "?"
    rows.append((run, fmax, used.get("TRELLIS_COMB", 0), used.get("TRELLIS_FF", 0), used.get("DP16KD", 0), seconds))
    failed |= fmax < target
    critical = data["critical_paths"][0]["path"]
    total = sum(step["delay"] for step in critical)
    lines = [f"{run}: {total:.2f} ns from {critical[0]['from']['cell']} to {critical[-1]['to']['cell']}"]
    for step in critical:
        if step["type"] == "routing" and step["delay"] > 0.3:
            lines.append(f"  route {step['delay']:.2f} ns  {step['from']['cell']}.{step['from']['port']}"
                         f" -> {step['to']['cell']}.{step['to']['port']}")
        elif step["type"] in ("clk-to-q", "setup") or step["delay"] > 0.3:
            lines.append(f"  {step['type']:8} {step['delay']:.2f} ns  {step['to']['cell']}.{step['to']['port']}")
    paths.append("\n".join(lines))

if not rows:
    print("no nextpnr report found")
    sys.exit(1)

print(f"{'run':16} {'Fmax MHz':>9} {'COMB':>6} {'FF':>6} {'EBR':>4} {'seconds':>8}")
for run, fmax, comb, ff, ebr, seconds in rows:
    mark = "" if fmax >= target else "  below target"
    print(f"{run:16} {fmax:9.2f} {comb:6d} {ff:6d} {ebr:4d} {seconds:>8}{mark}")
print()
print("\n\n".join(paths))
sys.exit(1 if failed else 0)
