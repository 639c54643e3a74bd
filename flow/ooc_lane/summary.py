import glob
import json
import os
import re
import sys

build = sys.argv[1]
targets = {"signature": float(sys.argv[2]), "lane": float(sys.argv[3])}
expected_seeds = {"signature": int(sys.argv[4]), "lane": int(sys.argv[5])}
problems = []


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        problems.append(f"missing {os.path.basename(path)}")
        return ""


def synth_counts(name):
    text = read(os.path.join(build, f"{name}_synth.log"))
    counts = {}
    section = text[text.rfind("Printing statistics"):] if "Printing statistics" in text else ""
    for cell in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"):
        found = re.search(rf"^\s+(\d+)\s+{cell}\s*$", section, re.M)
        counts[cell] = int(found.group(1)) if found else 0
    if counts["LUT4"] == 0:
        problems.append(f"{name}: no LUT4 count in the synthesis log")
    return text, counts


def placed(name):
    rows = []
    for log in sorted(glob.glob(os.path.join(build, f"{name}_seed*.log"))):
        seed = re.search(r"seed(\d+)\.log$", log).group(1)
        stem = log[:-len(".log")]
        status = read(stem + ".status").strip()
        seconds = read(stem + ".time").strip()
        report_path = stem + ".report.json"
        achieved = None
        usage = {}
        if os.path.exists(report_path):
            with open(report_path) as handle:
                report = json.load(handle)
            achieved = report["fmax"]["clk"]["achieved"]
            usage = {key: value["used"] for key, value in report["utilization"].items()}
        else:
            problems.append(f"{name} seed {seed}: no report (nextpnr exit {status})")
        pre = {}
        text = read(log)
        for key in ("Total LUT4s", "logic LUTs", "carry LUTs", "RAM LUTs", "RAMW LUTs"):
            found = re.search(rf"{key}:\s+(\d+)/", text)
            pre[key] = int(found.group(1)) if found else None
        path_lines = []
        start = text.rfind("Critical path report for clock")
        if start >= 0:
            for line in text[start:].splitlines()[1:]:
                if not line.startswith("Info: ") or "ns logic" in line:
                    path_lines.append(line)
                    break
                if "Defined in" in line or re.search(r"\.s?v:\d", line):
                    continue
                path_lines.append(line)
        rows.append((seed, status, seconds, achieved, usage, pre, path_lines))
    if len(rows) != expected_seeds[name]:
        problems.append(f"{name}: {len(rows)} seeds placed, {expected_seeds[name]} expected")
    for seed, status, _, achieved, _, _, _ in rows:
        if achieved is None or achieved < targets[name]:
            problems.append(f"{name} seed {seed}: {achieved} MHz below {targets[name]} MHz")
    return rows


def show(name, counts, rows):
    print(f"{name}: LUT4 {counts['LUT4']}, CCU2C {counts['CCU2C']}, "
          f"DPR16X4 {counts['TRELLIS_DPR16X4']}, FF {counts['TRELLIS_FF']}, DP16KD {counts['DP16KD']}")
    print(f"{'seed':>4} {'target':>7} {'fmax':>8} {'lut4':>6} {'comb':>6} {'ff':>6} {'seconds':>8}")
    for seed, _, seconds, achieved, usage, pre, _ in rows:
        fmax = f"{achieved:8.2f}" if achieved is not None else "       -"
        print(f"{seed:>4} {targets[name]:7.2f} {fmax} {pre['Total LUT4s'] or 0:6d} "
              f"{usage.get('TRELLIS_COMB', 0):6d} {usage.get('TRELLIS_FF', 0):6d} {seconds:>8}")
    worst = min((row for row in rows if row[3] is not None), key=lambda row: row[3], default=None)
    if worst is not None:
        print(f"critical path, seed {worst[0]}:")
        lines = worst[6]
        kept = lines[:7] + ["Info:   ..."] + lines[-7:] if len(lines) > 16 else lines
        for line in kept:
            print("  " + line[6:] if line.startswith("Info: ") else "  " + line)
    print()


signature_text, signature_counts = synth_counts("signature")
show("signature", signature_counts, placed("signature"))

lane_text, lane_counts = synth_counts("lane")
for memory in ("buffer.even_words", "buffer.odd_words"):
    if not re.search(rf"mapping memory tap_lane\.{re.escape(memory)} via \$__DP16KD_", lane_text):
        problems.append(f"lane: {memory} not mapped to DP16KD")
for memory in ("frame_bytes", "frame_owed", "prober.waiting"):
    if not re.search(rf"mapping memory tap_lane\.{re.escape(memory)} via \$__TRELLIS_DPR16X4_", lane_text):
        problems.append(f"lane: {memory} not mapped to distributed RAM")
if lane_counts["DP16KD"] != 4:
    problems.append(f"lane: {lane_counts['DP16KD']} DP16KD, 4 expected")
show("lane", lane_counts, placed("lane"))

for problem in problems:
    print("FAIL " + problem)
print(f"ooc_lane: {'failed' if problems else 'passed'}")
sys.exit(1 if problems else 0)
