#!/usr/bin/env python3
"""Fmax of every unit and seed against its target, and the worst path of each clock."""

import argparse
import json
import re
import sys
from pathlib import Path

CARRY_INPUTS = {"FCI", "CIN"}

parser = argparse.ArgumentParser()
parser.add_argument("build", type=Path)
parser.add_argument("--seeds", nargs="+", required=True)
parser.add_argument("--units", nargs="+", required=True)
parser.add_argument("--specs", type=Path, default=Path(__file__).resolve().parent)
args = parser.parse_args()

problems = []


def clock_name(event):
    return event.split()[-1]


def ring_note(cell):
    if cell.startswith("unit."):
        return ""
    if cell.endswith("$IOL"):
        return f" (I/O register of pin {cell[:-len('$IOL')]})"
    port = re.sub(r"_TRELLIS_FF_Q.*$", "", cell)
    if port.startswith("port_"):
        return f" (register of input {port[len('port_'):]})"
    return f" (register of output {port})"


def describe(path, edges):
    start = path[0]["from"]["cell"] if path[0]["type"] != "clk-skew" else path[1]["from"]["cell"]
    end = path[-1]["to"]["cell"]
    logic = sum(step["delay"] for step in path if step["type"] in ("logic", "clk-to-q", "setup"))
    routing = sum(step["delay"] for step in path if step["type"] == "routing")
    skew = sum(step["delay"] for step in path if step["type"] == "clk-skew")
    levels = 0
    carries = 0
    steps = []
    for step in path:
        if step["type"] != "logic":
            continue
        if step["from"]["port"] in CARRY_INPUTS:
            carries += 1
            continue
        levels += 1
        steps.append(f"{step['from']['cell']}.{step['from']['port']}")
    longest = sorted((step for step in path if step["type"] == "routing"), key=lambda step: -step["delay"])[:3]
    lines = [
        f"    from {start}{ring_note(start)}",
        f"    to   {end}{ring_note(end)}",
        f"    {logic + routing + skew:.2f} ns{edges}: {logic:.2f} ns cells, {routing:.2f} ns routing"
        f" ({100 * routing / max(logic + routing, 1e-9):.0f} %), {skew:.2f} ns skew,"
        f" {levels} logic levels, {carries} carry steps",
    ]
    for step in steps:
        lines.append(f"      through {step}")
    for step in longest:
        lines.append(f"      route {step['delay']:.2f} ns {step['from']['cell']}.{step['from']['port']}"
                     f" -> {step['to']['cell']}.{step['to']['port']}")
    return lines


def worst_path(report, clock):
    worst = None
    for entry in report["critical_paths"]:
        if clock_name(entry["from"]) != clock or clock_name(entry["to"]) != clock:
            continue
        delay = sum(step["delay"] for step in entry["path"])
        # a path between opposite edges has half a period
        half = entry["from"].split()[0] != entry["to"].split()[0]
        effective = delay * (2 if half else 1)
        if worst is None or effective > worst[0]:
            edges = " in half a period" if half else ""
            worst = (effective, entry["path"], f"{entry['from']} -> {entry['to']}", edges)
    return worst


def iologic_timing(report):
    timed = {}
    for net in report.get("detailed_net_timings", []):
        if net["driver"].endswith("$IOL") and net.get("event"):
            timed.setdefault(clock_name(net["event"]), set()).add(net["driver"])
        for endpoint in net["endpoints"]:
            if endpoint["cell"].endswith("$IOL") and endpoint.get("event"):
                timed.setdefault(clock_name(endpoint["event"]), set()).add(endpoint["cell"])
    return timed


def read_ports(path):
    ring = None
    detail = []
    try:
        lines = path.read_text().splitlines()
    except OSError:
        problems.append(f"{path.parent.name}: no port analysis (synthesis failed?)")
        return None, detail
    for line in lines:
        words = line.split()
        if line.startswith("ring flip-flops "):
            ring = int(words[2])
        elif len(words) == 3 and words[0] in ("input", "output") and int(words[2]) >= 2:
            detail.append(f"    {words[0]} {words[1]}: {words[2]} levels"
                          f" {'to the first register' if words[0] == 'input' else 'from the last register'}")
        elif len(words) == 4 and words[0] == "through":
            detail.append(f"    input {words[1]} reaches output {words[2]} through {words[3]} levels")
    if ring is None:
        problems.append(f"{path.parent.name}: port analysis has no ring count")
    return ring, detail


def number(value, form):
    return format(value, form) if value is not None else "-"


def main():
    rows = []
    paths = []
    notes = []
    for unit in args.units:
        spec = {"pins": {}}
        exec((args.specs / f"{unit}.py").read_text(), spec)
        directory = args.build / unit
        ring, detail = read_ports(directory / "ports.txt")
        if detail:
            notes.append(f"  {unit}:")
            notes += detail

        reports = {}
        for seed in args.seeds:
            name = f"seed{seed}"
            status = directory / f"{name}.status"
            if not status.exists():
                problems.append(f"{unit} seed {seed}: not placed")
                continue
            words = status.read_text().split()
            if words[:2] != ["exit", "0"]:
                problems.append(f"{unit} seed {seed}: nextpnr {' '.join(words[:2])}, see {directory / name}.log")
            try:
                report = json.loads((directory / f"{name}.json").read_text())
                report["fmax"], report["utilization"], report["critical_paths"]
            except (OSError, ValueError, KeyError) as error:
                problems.append(f"{unit} seed {seed}: no usable report ({error.__class__.__name__})")
                continue
            reports[seed] = report

        usage = next(iter(reports.values()))["utilization"] if reports else {}
        comb = usage.get("TRELLIS_COMB", {}).get("used")
        flops = usage.get("TRELLIS_FF", {}).get("used")
        ebr = usage.get("DP16KD", {}).get("used")
        unit_flops = flops - ring if flops is not None and ring is not None else None

        for clock, target in spec["clocks"].items():
            figures = []
            for seed in args.seeds:
                fmax = reports[seed]["fmax"].get(clock) if seed in reports else None
                if seed in reports and fmax is None:
                    problems.append(f"{unit} seed {seed}: clock {clock} not timed")
                if fmax is not None and abs(fmax["constraint"] - target) > 0.005 * target:
                    problems.append(f"{unit} seed {seed}: {clock} constrained to {fmax['constraint']:.2f} MHz, not {target}")
                achieved = fmax["achieved"] if fmax else None
                if achieved is not None and achieved < target:
                    problems.append(f"{unit} seed {seed}: {clock} {achieved:.2f} MHz below {target} MHz")
                figures.append(achieved)
            rows.append((unit, clock, target, figures, comb, unit_flops, ring, ebr))

            timed = [(seed, figure) for seed, figure in zip(args.seeds, figures) if figure is not None]
            if timed:
                seed = min(timed, key=lambda item: item[1])[0]
                worst = worst_path(reports[seed], clock)
                if worst is None:
                    problems.append(f"{unit} seed {seed}: no critical path for {clock}")
                else:
                    paths.append(f"  {unit} {clock}, seed {seed}, {worst[2]}:")
                    paths += describe(worst[1], worst[3])

        if spec["pins"]:
            for seed, report in reports.items():
                timed = iologic_timing(report)
                used = report["utilization"].get("IOLOGIC", {}).get("used", 0)
                counts = ", ".join(f"{len(cells)} on {clock}" for clock, cells in sorted(timed.items()))
                notes.append(f"  {unit} seed {seed}: {used} IOLOGIC cells, timed {counts or 'on no clock'}")
                if not timed:
                    problems.append(f"{unit} seed {seed}: no IOLOGIC connection is timed")

    header = f"{'unit':8} {'clock':9} {'target':>7}" + "".join(f" {'seed ' + seed:>8}" for seed in args.seeds)
    print(header + f" {'COMB':>6} {'FF':>6} {'ring FF':>7} {'EBR':>4}")
    for unit, clock, target, figures, comb, flops, ring, ebr in rows:
        line = f"{unit:8} {clock:9} {target:7.2f}" + "".join(f" {number(figure, '8.2f'):>8}" for figure in figures)
        print(line + f" {number(comb, 'd'):>6} {number(flops, 'd'):>6} {number(ring, 'd'):>7} {number(ebr, 'd'):>4}")
    print()
    print("worst paths, slowest seed:")
    print("\n".join(paths))
    print()
    print("ports (levels of logic past the port registers):")
    print("\n".join(notes) if notes else "  none")
    print()
    for problem in problems:
        print("FAIL " + problem)
    print(f"ooc: {'failed' if problems else 'passed'}")
    return 1 if problems else 0


try:
    sys.exit(main())
except Exception as error:
    # a crash is a failed check, but not the clean rejection of a bad input
    print(f"ooc: summary could not run: {error!r}")
    sys.exit(2)
