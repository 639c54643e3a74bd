#!/usr/bin/env python3
"""Check the pin plan against the device database and write the LPF and pin table."""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"
DATABASE = Path("/usr/local/share/trellis/database/ECP5") / DEVICE / "iodb.json"

BANK_STANDARD = {0: "LVCMOS33", 1: "LVCMOS33", 2: "LVCMOS25", 3: "LVCMOS25",
                 6: "LVCMOS25", 7: "LVCMOS25"}

# clocks by port or net, in MHz
CLOCKS = [
    ("PORT", "clk_ref", 25.0),
    ("PORT", "qspi_sck", 25.0),
    ("NET", "clk_core", 93.75),
    ("NET", "clk_tx", 125.0),
] + [("PORT", f"tap_rxc[{tap}]", 125.0) for tap in range(8)]


class PlanError(Exception):
    pass


def load_database(path):
    if not path.is_file():
        raise PlanError(f"device database not found: {path}")
    data = json.loads(path.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for pin, site in data["packages"][PACKAGE].items():
        info = meta.get((site["row"], site["col"], site["pio"]))
        if info is None:
            raise PlanError(f"pin {pin} has no metadata in {path}")
        pins[pin] = {"bank": info["bank"], "function": info.get("function", ""),
                     "row": site["row"], "col": site["col"], "pio": site["pio"]}
    return pins


def top_ports(path):
    """Flattened bit names of the top module's ports."""
    text = path.read_text()
    body = text[text.index("(", text.index("module jolof_top")):text.index(");")]
    names = []
    pattern = re.compile(
        r"^\s*(input|output|inout)\s+(?:logic|wire)\s*((?:\[\d+:\d+\])*)\s*(\w+)",
        re.M)
    for match in pattern.finditer(body):
        dims = [tuple(map(int, d)) for d in re.findall(r"\[(\d+):(\d+)\]", match.group(2))]
        width = 1
        for high, low in dims:
            width *= high - low + 1
        name = match.group(3)
        if not dims:
            names.append(name)
        else:
            names.extend(f"{name}[{bit}]" for bit in range(width))
    if not names:
        raise PlanError(f"no ports parsed from {path}")
    return names


def port_group(port):
    name, _, index = port.partition("[")
    bit = int(index.rstrip("]")) if index else 0
    if name in ("tap_rxc", "tap_rx_ctl"):
        return f"tap {bit}"
    if name == "tap_rxd":
        return f"tap {bit // 4}"
    if name in ("tool_txc", "tool_tx_ctl", "tool_rxc", "tool_rx_ctl"):
        return f"tool port {bit}"
    if name in ("tool_txd", "tool_rxd"):
        return f"tool port {bit // 4}"
    return None


def check(rows, pins, ports):
    errors = []
    seen_pins = {}
    seen_ports = set()
    for row in rows:
        port, pin = row["port"], row["pin"]
        if port in seen_ports:
            errors.append(f"{port}: listed twice")
        seen_ports.add(port)
        if pin in seen_pins:
            errors.append(f"{pin}: used by {seen_pins[pin]} and {port}")
        seen_pins[pin] = port
        site = pins.get(pin)
        if site is None:
            errors.append(f"{port}: pin {pin} is not a user I/O of {DEVICE} {PACKAGE}")
            continue
        if site["bank"] != int(row["bank"]):
            errors.append(f"{port}: pin {pin} is in bank {site['bank']}, not {row['bank']}")
        standard = BANK_STANDARD.get(site["bank"])
        if standard is None:
            errors.append(f"{port}: bank {site['bank']} is not a user bank of the plan")
        elif row["standard"] != standard:
            errors.append(f"{port}: {row['standard']} in bank {site['bank']}, which runs {standard}")
        if port.startswith("tap_rxc") and not site["function"].startswith("PCLKT"):
            errors.append(f"{port}: pin {pin} is not a PCLKT pin")
        if port == "qspi_sck" and not site["function"].startswith("PCLKT"):
            errors.append(f"{port}: pin {pin} is not a PCLKT pin")
        if port == "clk_ref" and "GPLL" not in site["function"]:
            errors.append(f"{port}: pin {pin} is not a PLL input pin")

    missing = [p for p in ports if p not in seen_ports]
    extra = [p for p in seen_ports if p not in ports]
    errors += [f"{p}: top-level port without a pin" for p in missing]
    errors += [f"{p}: not a top-level port" for p in extra]

    groups = collections.defaultdict(set)
    for row in rows:
        group = port_group(row["port"])
        if group and row["pin"] in pins:
            groups[group].add(pins[row["pin"]]["bank"])
    for group, banks in sorted(groups.items()):
        if len(banks) != 1:
            errors.append(f"{group}: spread over banks {sorted(banks)}")
    for tap in range(8):
        if f"tap {tap}" not in groups:
            errors.append(f"tap {tap}: no pins")
    for port in range(2):
        if f"tool port {port}" not in groups:
            errors.append(f"tool port {port}: no pins")
    return errors


def write_lpf(rows):
    lines = ["# generated by scripts/pinplan.py from constraints/pinplan.csv", ""]
    lines.append("# clocks")
    for kind, name, mhz in CLOCKS:
        lines.append(f'FREQUENCY {kind} "{name}" {mhz:g} MHz;')
    current = None
    for row in rows:
        group = port_group(row["port"]) or "board controller and status"
        if group != current:
            lines += ["", f"# {group}"]
            current = group
        lines.append(f'LOCATE COMP "{row["port"]}" SITE "{row["pin"]}";')
        lines.append(f'IOBUF PORT "{row["port"]}" IO_TYPE={row["standard"]};')
    return "\n".join(lines) + "\n"


def vccio(bank):
    return "3.3 V" if BANK_STANDARD[bank] == "LVCMOS33" else "2.5 V"


def write_table(rows, pins):
    used = collections.Counter(pins[row["pin"]]["bank"] for row in rows)
    total = collections.Counter(site["bank"] for site in pins.values())
    out = [".. generated by scripts/pinplan.py from constraints/pinplan.csv", "",
           "Pin table", "=========", "",
           f"Every top-level port of jolof_top on the {DEVICE} in {PACKAGE}, with its bank, "
           "the bank's VCCIO and the I/O standard. The bank, the clock function of each pin "
           "and the pin counts are read from the Trellis device database.", "",
           ".. list-table::", "   :header-rows: 1", "",
           "   * - Bank", "     - VCCIO", "     - Pins used", "     - User pins"]
    for bank in sorted(used):
        out += [f"   * - {bank}", f"     - {vccio(bank)}", f"     - {used[bank]}",
                f"     - {total[bank]}"]
    out += ["", ".. list-table::", "   :header-rows: 1", "",
            "   * - Port", "     - Pin", "     - Bank", "     - VCCIO", "     - Standard",
            "     - Pin function", "     - Use"]
    for row in rows:
        site = pins[row["pin"]]
        function = site["function"] or "I/O"
        out += [f"   * - ``{row['port']}``", f"     - {row['pin']}", f"     - {row['bank']}",
                f"     - {vccio(site['bank'])}", f"     - {row['standard']}",
                f"     - {function}", f"     - {row['role']}"]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", type=Path, default=ROOT / "constraints/pinplan.csv")
    parser.add_argument("--top", type=Path, default=ROOT / "rtl/top/jolof_top.sv")
    parser.add_argument("--lpf", type=Path, default=ROOT / "constraints/jolof.lpf")
    parser.add_argument("--table", type=Path, default=ROOT / "doc/pins.rst")
    parser.add_argument("--database", type=Path, default=DATABASE)
    parser.add_argument("--check", action="store_true",
                        help="fail unless the committed LPF and table match the plan")
    args = parser.parse_args()

    try:
        pins = load_database(args.database)
        with args.plan.open() as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            raise PlanError(f"{args.plan}: no rows")
        errors = check(rows, pins, top_ports(args.top))
    except (PlanError, OSError, KeyError, ValueError) as error:
        print(f"pinplan: error: {error}")
        return 2
    if errors:
        for error in errors:
            print(f"pinplan: {error}")
        print(f"pinplan: 0 passed, {len(errors)} failed")
        return 1

    lpf, table = write_lpf(rows), write_table(rows, pins)
    if args.check:
        stale = [path for path, text in ((args.lpf, lpf), (args.table, table))
                 if not path.is_file() or path.read_text() != text]
        for path in stale:
            print(f"pinplan: {path} does not match the plan; run scripts/pinplan.py")
        if stale:
            print(f"pinplan: 0 passed, {len(stale)} failed")
            return 1
    else:
        args.lpf.write_text(lpf)
        args.table.write_text(table)
    print(f"pinplan: {len(rows)} passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
