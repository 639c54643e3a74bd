#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

RESULT = re.compile(r"^[A-Za-z][\w /.-]*: \d+ passed, \d+ failed")
VERDICT = re.compile(r"^(PASS|FAIL) ")


def read(path, missing):
    if not path.is_file():
        missing.append(str(path))
        return []
    return path.read_text(errors="replace").splitlines()


def grab(lines, pattern, label, missing, first=False):
    found = [line for line in lines if re.search(pattern, line)]
    if not found:
        missing.append(label)
    return found[:1] if first else found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=pathlib.Path)
    args = parser.parse_args()
    build = args.build
    release = build / "release"
    missing = []
    out = []

    # stages
    stages = read(release / "stages.txt", missing)
    out.append("== stages")
    out += stages
    for name in ("ci", "runs", "bitstream", "timing", "model", "missrate"):
        if not any(line.startswith(f"release: {name} ") for line in stages):
            missing.append(f"stage {name}")

    # checks of continuous integration and the release runs
    for name in ("ci", "runs", "model"):
        lines = read(release / f"{name}.log", missing)
        out.append(f"== {name}")
        out += grab(lines, RESULT, f"{name}: result lines", missing)
        out += [line for line in lines if VERDICT.match(line)]

    # bitstream, receive delays and the flash image read back
    lines = read(release / "bitstream.log", missing)
    out.append("== bitstream")
    out += grab(lines, r"^delays: \d+ inputs", "receive delays", missing)
    out += grab(lines, r"^flash image: .*USERCODE", "flash image settings", missing, first=True)
    out += grab(lines, r"^flash image: \d+ passed, \d+ failed", "flash image verdict", missing, first=True)

    # miss rate of the reference model
    lines = read(release / "missrate.log", missing)
    out.append("== missrate")
    out += grab(lines, r"^(miss rate|bar) ", "miss-rate figures", missing)

    # full load, without and with byte ranges; both run the full_load scenario
    for name in ("full_load", "full_load_blanks"):
        lines = read(build / "tb_top" / "logs_obj_release" / f"{name}.log", missing)
        out.append(f"== {name}")
        out += grab(lines, r"^(rate|stats|bus|latency):", f"{name} figures", missing)
        out += grab(lines, r"^test full_load: ", f"{name} verdict", missing)

    # full set
    for name in ("line_rate_long", "retire", "frame_sizes", "frame_sizes_min_gap",
                 "burst_single_long", "burst_gaps_long", "burst_errors_long",
                 "burst_random_long", "burst_contest"):
        lines = read(build / "tb_top" / "logs" / f"{name}.log", missing)
        out.append(f"== {name}")
        out += grab(lines, r"^(rate|depth [a-z0-9 ]+|depth: lane|stats|bus|bursts|contest):",
                    f"{name} figures", missing)
        # several tests run a scenario of another name, which names itself
        out += grab(lines, r"^test [a-z_]+: ", f"{name} verdict", missing)

    # runs outside ci that the release adds: the table on its own netlist with its
    # planted faults, the equivalence proofs, and the burst contract and egress queue
    # proofs in ci
    runs = read(release / "runs.log", missing)
    ci = read(release / "ci.log", missing)
    for label, lines, pattern in (
            ("table netlist", runs, r"^table-netlist: \d+ passed, \d+ failed"),
            ("table netlist faults", runs, r"^table_mutants: \d+ caught, \d+ missed"),
            ("equivalence", runs, r"^equiv: \d+ passed, \d+ failed"),
            ("burst contract", ci, r"^burst: \d+ passed, \d+ failed"),
            ("egress queue", ci, r"^queue: \d+ passed, \d+ failed"),
            ("receive guard fault", runs, r"^guard: \d+ caught, \d+ missed"),
            ("register table", ci, r"^regmap: \d+ outputs"),
            ("board controller library", ci, r"^firmware: \d+ checks")):
        out.append(f"== {label}")
        out += grab(lines, pattern, f"{label} verdict", missing)

    # coverage
    lines = read(release / "runs.log", missing)
    out.append("== coverage")
    out += grab(lines, r"^coverage: [\d.]+ % of \d+ lines over rtl/", "coverage total", missing)
    out += grab(lines, r"^coverage: .* below the release target", "coverage miss", [])

    # timing, utilization and times
    lines = read(build / "pnr" / "timing.txt", missing)
    out.append("== timing")
    out += grab(lines, r"^seed ", "timing verdicts", missing)
    out += grab(lines, r"MISSED|exceeds", "timing misses", [])
    worst = {}
    for line in lines:
        match = re.match(r"\s+crossing (\S+ -> \S+): ([\d.]+) ns, within ([\d.]+) ns", line)
        if match:
            key = match.group(1)
            value = float(match.group(2))
            worst[key] = max(worst.get(key, 0.0), value)
    if worst:
        pair, value = max(worst.items(), key=lambda item: item[1])
        out.append(f"worst crossing over all seeds: {value:.2f} ns ({pair}), {len(worst)} clock pairs")
    else:
        missing.append("crossing lines")
    for status in sorted((build / "pnr").glob("seed*/status")):
        out.append(f"{status.parent.name}: {status.read_text().strip()}")
    committed = (pathlib.Path("flow/seed").read_text().strip()
                 if pathlib.Path("flow/seed").is_file() else "1")
    log = read(build / "pnr" / f"seed{committed}" / "pnr.log", missing)
    out.append(f"== utilization, seed {committed}")
    out += [line.replace("Info: ", "").strip() for line in log
            if re.search(r"(TRELLIS_COMB|TRELLIS_FF|DP16KD|DCCA|TRELLIS_IO|MULT18X18D):\s+\d+/", line)]

    # lane and receive port out of context
    lines = read(build / "ooc-release" / "summary.txt", missing)
    out.append("== tap_lane and receive port out of context")
    table = []
    for line in lines:
        if line.startswith("worst paths"):
            break
        table.append(line)
    out += [line for line in table if line.strip()]
    out += [line for line in lines if re.match(r"^(PASS|FAIL|ooc:)", line)]
    if not table:
        missing.append("out-of-context summary table")

    # a section that is not found fails the summary, so a stage that did not
    # run never reads as a pass
    print("\n".join(out))
    if missing:
        print("release summary: missing " + ", ".join(missing))
        return 1
    print("release summary: every section found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
