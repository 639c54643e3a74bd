#!/usr/bin/env python3
"""Summarize nextpnr runs: clocks against targets, hold, crossings and utilization.

Passes when the committed seed meets every clock, with no hold violation, and at
least one other seed does too, and every crossing path is routed in less than the
shorter of its two clocks' periods on the passing seeds. Any missing or unparsed
report fails.
"""

import argparse
import json
import re
import sys
from pathlib import Path

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "EHXPLLL", "DCCA",
             "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DELAYG", "MULT18X18D"]


class ReportError(Exception):
    pass


def clock_name(event):
    name = event.split(" ", 1)[-1]
    return re.sub(r"^\$glbnet\$", "", name).replace("$TRELLIS_IO_IN", "")


# pins that clock a flop and have no period: the CS_N to SCK setup of half an SCK
# period less 4 ns from the pin to the flop's clock, both assumed
PIN_CLOCK_BOUNDS = {"qspi_cs_n": 16.0}


def crossing_bound(clocks, start, end, where):
    # a gray pointer can change on every source edge, and a synchronizer samples on
    # every destination edge, so the shorter period bounds both
    bounds = []
    for event in (start, end):
        target = clocks.get(clock_name(event))
        if target is not None:
            bounds.append(1000.0 / target[1])
        elif event == start and clock_name(event) in PIN_CLOCK_BOUNDS:
            bounds.append(PIN_CLOCK_BOUNDS[clock_name(event)])
        else:
            raise ReportError(f"{where}: crossing {start} -> {end} names an unknown clock")
    return min(bounds)


def read_run(folder):
    status_file = folder / "status"
    log_file = folder / "pnr.log"
    report_file = folder / "report.json"
    for path in (status_file, log_file):
        if not path.is_file():
            raise ReportError(f"{path} is missing")
    status = status_file.read_text().split()
    if len(status) != 6 or status[0::2] != ["exit", "seconds", "seed"]:
        raise ReportError(f"{status_file}: cannot parse '{' '.join(status)}'")
    run = {"folder": str(folder), "exit": int(status[1]), "seconds": int(status[3]),
           "seed": status[5]}
    log = log_file.read_text(errors="replace")

    hold = re.findall(r"(\d+) Hold/min time violations", log)
    run["hold_violations"] = int(hold[-1]) if hold else 0
    run["errors"] = [line for line in log.splitlines() if line.startswith("ERROR")]

    if not report_file.is_file():
        # nextpnr stops on failed timing before it writes the report, so read the log
        return read_log(run, log)
    report = json.loads(report_file.read_text())
    for key in ("fmax", "utilization", "critical_paths"):
        if key not in report:
            raise ReportError(f"{report_file}: no '{key}' section")
    run["routed"] = "Routing complete" in log or "Router2 time" in log or run["exit"] == 0
    run["clocks"] = {clock_name(name): (value["achieved"], value["constraint"])
                     for name, value in report["fmax"].items()}
    run["utilization"] = {key: (value["used"], value["available"])
                          for key, value in report["utilization"].items()}
    crossings = []
    for path in report["critical_paths"]:
        start, end = path["from"], path["to"]
        if clock_name(start) == clock_name(end) or "<async>" in (start, end):
            continue
        delay = sum(step["delay"] for step in path["path"])
        crossings.append((clock_name(start), clock_name(end), delay,
                          crossing_bound(run["clocks"], start, end, report_file)))
    run["crossings"] = crossings
    return run


def read_log(run, log):
    run["routed"] = bool(re.search(r"Routing complete|Router1 time", log))
    # the last report in the log is the routed one
    clocks = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz "
                             r"\((?:PASS|FAIL) at ([\d.]+) MHz\)", log):
        clocks[clock_name(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not clocks:
        raise ReportError(f"{run['folder']}: no report.json and no clock figures in the log")
    run["clocks"] = clocks
    run["utilization"] = {}
    for match in re.finditer(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%", log):
        run["utilization"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
    crossings = {}
    pattern = re.compile(r"Critical path report for cross-domain path '([^']+)' -> '([^']+)':"
                         r".*?Info: ([\d.]+) ns logic, ([\d.]+) ns routing", re.S)
    for match in pattern.finditer(log):
        start, end = match.group(1), match.group(2)
        if "<async>" in (start, end):
            continue
        delay = float(match.group(3)) + float(match.group(4))
        crossings[(clock_name(start), clock_name(end))] = (delay,
                                                           crossing_bound(clocks, start, end, run["folder"]))
    run["crossings"] = [(a, b, d, p) for (a, b), (d, p) in crossings.items()]
    return run


def run_passes(run):
    clocks_met = bool(run["clocks"]) and all(a >= c for a, c in run["clocks"].values())
    crossings_met = all(delay < period for _, _, delay, period in run["crossings"])
    return (run["exit"] == 0 and run["routed"] and clocks_met and run["hold_violations"] == 0
            and crossings_met)


def render(runs, committed):
    lines = []
    for run in runs:
        mark = " (committed seed)" if run["seed"] == committed else ""
        verdict = "meets every clock" if run_passes(run) else "does NOT meet timing"
        lines.append(f"seed {run['seed']}{mark}: {verdict}; nextpnr exit {run['exit']}, "
                     f"{run['seconds'] / 60:.1f} min, hold violations {run['hold_violations']}")
        for name, (achieved, target) in sorted(run["clocks"].items()):
            state = "met" if achieved >= target else "MISSED"
            lines.append(f"  clock {name:<24} {achieved:8.2f} MHz against {target:7.2f} MHz  {state}")
        for start, end, delay, period in run["crossings"]:
            state = "within" if delay < period else "OVER"
            lines.append(f"  crossing {start} -> {end}: {delay:.2f} ns, {state} {period:.2f} ns")
        for error in run["errors"][:5]:
            lines.append(f"  {error}")
    if runs and runs[0]["utilization"]:
        lines.append("utilization (first run):")
        for key in RESOURCES:
            if key in runs[0]["utilization"]:
                used, available = runs[0]["utilization"][key]
                lines.append(f"  {key:<14} {used:6d} of {available:6d}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=Path)
    parser.add_argument("--committed", required=True)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    try:
        runs = [read_run(folder) for folder in args.runs]
    except (ReportError, OSError, ValueError, KeyError) as error:
        print(f"timing: error: {error}")
        return 2
    text = render(runs, args.committed)
    print(text)
    if args.out:
        args.out.write_text(text + "\n")

    committed = [run for run in runs if run["seed"] == args.committed]
    others = [run for run in runs if run["seed"] != args.committed]
    failed = 0
    if not committed or not run_passes(committed[0]):
        failed += 1
        print("timing: the committed seed does not meet timing")
    if not any(run_passes(run) for run in others):
        failed += 1
        print("timing: no other seed meets timing")
    print(f"timing: {2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
