#!/usr/bin/env python3
"""Write the as-placed floorplan of a routed jolof_top as a reStructuredText section."""

import argparse
import collections
import re
import sys
import textwrap
from pathlib import Path

from floorplan import PlacementError, cell_location, read_design

TAPS = 8
TOOLS = 2
BANKS = 8

# units by the leading levels of their cells' names, most specific first; the MDIO
# clock divider and the QSPI slave's CS_N-clocked flop take their names from a port
UNITS = (
    [(f"Tap lane {i}", rf"taps\[{i}\]\.lane\.") for i in range(TAPS)]
    + [(f"Receive port {i}", rf"taps\[{i}\]\.rx\.") for i in range(TAPS)]
    + [(f"Transmit port {i}", rf"tools\[{i}\]\.(tx\.|rst_port_)") for i in range(TOOLS)]
    + [(f"Table bank {i}", rf"table_unit\.g_bank\[{i}\]\.") for i in range(BANKS)]
    + [("Table scheduler, sweeper, time base", r"table_unit\.")]
    + [(f"Tool queue {i}", rf"egress_unit\.ports\[{i}\]\.") for i in range(TOOLS)]
    + [("Egress input registers", r"egress_unit\.")]
    + [("Control", r"control_unit\.|mdc_|qspi_cs_n_TRELLIS_FF_CLK$")]
)
UNIT_PATTERNS = [(label, re.compile(pattern)) for label, pattern in UNITS]

# cells that belong to no unit: board I/O, global buffers, clock and reset,
# constant drivers and the few gates of jolof_top itself
OUTSIDE = [
    ("I/O", re.compile(r"[a-z_]+(\[\d+\])?\$tr_io(\$IOL|\$invert_T)?$")),
    ("global buffers", re.compile(r"\$gbuf\$")),
    ("clock and reset", re.compile(r"clocks\.")),
    ("constants", re.compile(r"\$PACKER_(GND|VCC)$")),
    ("top-level gates", re.compile(r"[a-z_]+(\[\d+\])?(_LUT4_Z\w*)$")),
]
CARRY = re.compile(r"\$nextpnr_CCU2C_\d+\$CCU2_COMB[01]$")
INPUT_PORTS = ("M", "DI")


class ReportError(Exception):
    pass


def classify(name):
    for label, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return label
    for label, pattern in OUTSIDE:
        if pattern.match(name):
            return label
    return None


def carry_groups(cells):
    """Join the carry cells that packing added to the named cells of their chains."""
    parent = {}

    def root(name):
        while parent.setdefault(name, name) != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    by_net = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_COMB":
            continue
        for port in ("FCI", "FCO"):
            for bit in cell["connections"].get(port, []):
                by_net[bit].append(name)
    for members in by_net.values():
        for name in members[1:]:
            parent[root(name)] = root(members[0])
    return root


def percentile_box(points, share=0.9):
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    cut = int(len(xs) * (1 - share) / 2)
    last = len(xs) - 1 - cut
    return xs[cut], xs[last], ys[cut], ys[last]


def analyse(module):
    cells = module["cells"]
    unit_of = {}
    unparsed = []
    unplaced = []
    location = {}
    for name, cell in cells.items():
        place = cell_location(cell)
        if place is None:
            unplaced.append(name)
        else:
            location[name] = place
        label = classify(name)
        if label is None and not CARRY.match(name):
            unparsed.append(name)
        unit_of[name] = label

    # carry cells take the unit of the named cells on their chain
    root = carry_groups(cells)
    chain_units = collections.defaultdict(set)
    for name, label in unit_of.items():
        if label is not None:
            chain_units[root(name)].add(label)
    orphans = []
    for name in cells:
        if unit_of[name] is None and CARRY.match(name):
            labels = chain_units.get(root(name), set())
            if len(labels) == 1:
                unit_of[name] = next(iter(labels))
            else:
                orphans.append(f"{name} (chain units: {', '.join(sorted(labels)) or 'none'})")

    errors = []
    if unparsed:
        errors.append(f"{len(unparsed)} cell names match no unit: " + ", ".join(sorted(unparsed)[:10]))
    if orphans:
        errors.append(f"{len(orphans)} carry cells without one unit: " + ", ".join(sorted(orphans)[:5]))
    if unplaced:
        errors.append(f"{len(unplaced)} cells are not placed: " + ", ".join(sorted(unplaced)[:10]))
    counts = collections.Counter(label for label in unit_of.values())
    for label, _ in UNITS:
        if not counts[label]:
            errors.append(f"unit '{label}' has no cells")
    if errors:
        raise ReportError("; ".join(errors))
    return unit_of, location


def unit_rows(cells, unit_of, location):
    rows = []
    for label, _ in UNITS:
        names = [name for name in cells if unit_of[name] == label]
        kinds = collections.Counter(cells[name]["type"] for name in names)
        points = [location[name][:2] for name in names]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        rows.append({
            "unit": label,
            "kinds": kinds,
            "box": (min(xs), max(xs), min(ys), max(ys)),
            "core": percentile_box(points),
            "centre": (sum(xs) / len(xs), sum(ys) / len(ys)),
            "rams": sorted((name for name in names if cells[name]["type"] == "DP16KD"),
                           key=ram_order),
        })
    return rows


def ram_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def capture_rows(cells, unit_of, location):
    """Fabric registers fed straight from a receive port's IDDR outputs."""
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    driver[bit] = name
    rows = []
    for tap in range(TAPS):
        label = f"Receive port {tap}"
        pairs = []
        for name, cell in cells.items():
            if unit_of[name] != label or cell["type"] != "TRELLIS_FF":
                continue
            for port in INPUT_PORTS:
                for bit in cell["connections"].get(port, []):
                    source = driver.get(bit)
                    if source is not None and cells[source]["type"] == "IOLOGIC":
                        pairs.append((name, source))
        if not pairs:
            raise ReportError(f"no capture registers found for {label}")
        distances = []
        for register, pin in pairs:
            rx, ry, _ = location[register]
            px, py, _ = location[pin]
            distances.append((abs(rx - px) + abs(ry - py), abs(rx - px), abs(ry - py)))
        pins = sorted({location[pin][:2] for _, pin in pairs})
        registers = [location[register][:2] for register, _ in pairs]
        rows.append({
            "unit": label,
            "pins": pins,
            "registers": len(pairs),
            "pin_count": len(pins),
            "box": (min(x for x, _ in registers), max(x for x, _ in registers),
                    min(y for _, y in registers), max(y for _, y in registers)),
            "worst": max(distances),
            "mean": sum(d[0] for d in distances) / len(distances),
            "columns": max(d[1] for d in distances),
        })
    return rows


# restructuredtext

def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header, *rows]:
        for index, value in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {value}")
    return lines


def wrap(text, indent=""):
    return textwrap.wrap(text, width=88, subsequent_indent=indent, break_on_hyphens=False)


def span(low, high):
    return f"{low}" if low == high else f"{low} to {high}"


def number(value):
    return f"{value:,}"


def ram_sites(cells, names):
    return ", ".join(cells[name]["attributes"]["NEXTPNR_BEL"] for name in names)


def render(args, cells, unit_of, location):
    units = unit_rows(cells, unit_of, location)
    captures = capture_rows(cells, unit_of, location)
    outside = collections.Counter(unit_of[name] for name in cells
                                  if unit_of[name] in {label for label, _ in OUTSIDE})
    release = f" ({args.release})" if args.release else ""

    lines = [
        *wrap(f".. generated by scripts/placed_floorplan.py from the routed design of "
              f"{args.commit}, seed {args.seed}; edit the script, not this file", "   "),
        "",
        *wrap(f"The tables below were read from the routed design of commit {args.commit}"
              f"{release}, seed {args.seed}. Cells are grouped into units by the leading "
              "levels of their hierarchical names, and the carry cells that packing adds "
              "(``$nextpnr_CCU2C_*``) go with the named cells of their chain. Locations are "
              "nextpnr's (x, y) tile coordinates, as in the device grid above. The bounding "
              "box holds every cell of the unit, and the central box holds the middle 90 % of "
              "its cells in x and, separately, in y. COMB counts LUT4 and carry halves."),
        "",
    ]
    lines += table(
        ["Unit", "COMB", "FF", "RAMW", "DP16KD", "Bounding box x, y", "Central box x, y",
         "Centre x, y"],
        [[row["unit"], number(row["kinds"]["TRELLIS_COMB"]), number(row["kinds"]["TRELLIS_FF"]),
          number(row["kinds"]["TRELLIS_RAMW"]), number(row["kinds"]["DP16KD"]),
          f"{span(*row['box'][:2])}, {span(*row['box'][2:])}",
          f"{span(*row['core'][:2])}, {span(*row['core'][2:])}",
          f"{row['centre'][0]:.0f}, {row['centre'][1]:.0f}"] for row in units],
        [24, 8, 8, 7, 7, 16, 16, 10])
    lines += [
        "",
        *wrap(f"Outside the units are {number(sum(outside.values()))} cells: "
              + ", ".join(f"{label} {number(outside[label])}" for label, _ in OUTSIDE) + "."),
        "",
        *wrap("The block RAM sites are nextpnr bel names, listed in the order of the index "
              "that ends each RAM's cell name (``ram.0.0`` first), so they can be given to a "
              "``BEL`` attribute as they are."),
        "",
    ]
    lines += table(
        ["Unit", "Block RAM rows", "Sites"],
        [[row["unit"], ", ".join(str(y) for y in sorted({location[name][1] for name in row["rams"]})),
          ram_sites(cells, row["rams"])] for row in units if row["rams"]],
        [22, 10, 68])
    lines += [
        "",
        *wrap("The capture registers of a receive port are the fabric flip-flops fed directly "
              "by its IDDRX1F outputs (``captured_rise`` and ``captured_fall``). The distance "
              "is the Manhattan distance in tiles, \\|dx\\| + \\|dy\\|, from the I/O logic "
              "tile of the pin to the slice of the register it feeds. The columns are "
              "\\|dx\\| alone, since every tap pin is on a side edge."),
        "",
    ]
    lines += table(
        ["Receive port", "Pin tiles x, y", "Registers", "Register box x, y",
         "Worst distance (tiles)", "Mean distance (tiles)", "Worst columns"],
        [[row["unit"].replace("Receive port ", "Tap "),
          f"{row['pins'][0][0]}, {span(min(y for _, y in row['pins']), max(y for _, y in row['pins']))}",
          row["registers"],
          f"{span(*row['box'][:2])}, {span(*row['box'][2:])}",
          row["worst"][0], f"{row['mean']:.1f}", row["columns"]] for row in captures],
        [14, 14, 10, 16, 14, 14, 12])
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path, help="JSON written by nextpnr --write")
    parser.add_argument("--seed", required=True, type=int)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--release", help="release name, e.g. 'release 1.1'")
    parser.add_argument("--out", type=Path, help="section file; standard output without it")
    args = parser.parse_args()

    if not args.design.is_file():
        print(f"placed: no routed design at {args.design}")
        return 1
    status = args.design.parent / "status"
    if status.is_file():
        match = re.search(r"\bseed (\d+)", status.read_text())
        if not match or int(match.group(1)) != args.seed:
            print(f"placed: {status} does not name seed {args.seed}")
            return 1
    try:
        module = read_design(args.design)
        cells = module["cells"]
        unit_of, location = analyse(module)
        text = render(args, cells, unit_of, location)
    except (ReportError, PlacementError) as error:
        print(f"placed: {error}")
        return 1
    except (ValueError, KeyError, TypeError) as error:
        print(f"placed: cannot read {args.design}: {error!r}")
        return 1

    if args.out:
        args.out.write_text(text)
        print(f"placed: {len(cells)} cells in {len(UNITS)} units written to {args.out}")
    else:
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
