top = "egress"
clocks = {"clk": 125}

# The two ports' queues are identical, and out of context nothing holds them
# apart, so the static placer set pairs of queue RAMs on one spot and never
# separated them on most seeds. Each queue RAM is therefore fixed to a block
# RAM site of the floorplan's egress region (x 53 to 71, y 70 to 93), one
# block RAM row for each port, with single-cell BEL attributes, since nextpnr-ecp5 0.11.1 does not
# finish placing with regions.
region = (53, 70, 71, 93)


def queue_rams():
    rams = {}
    for name, cell in ctx.cells:
        if cell.type == "DP16KD" and ".queue" in name:
            rams.setdefault(name.split(".queue")[0], []).append(name)
    return [sorted(rams[port]) for port in sorted(rams)]


def ram_rows():
    rows = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != "DP16KD":
            continue
        loc = ctx.getBelLocation(bel)
        if region[0] <= loc.x <= region[2] and region[1] <= loc.y <= region[3]:
            rows.setdefault(loc.y, []).append((loc.x, str(bel)))
    return [[site[-1] for site in sorted(rows[y])] for y in sorted(rows)]


if "ctx" in globals():
    for net, frequency in clocks.items():
        ctx.addClock(net, frequency)

    ports = queue_rams()
    rows = ram_rows()
    if [len(port) for port in ports] != [8, 8] or len(rows) < 2 or min(len(row) for row in rows[:2]) < 8:
        raise RuntimeError(f"expected 2 queues of 8 block RAMs and 2 rows of 8 sites, found "
                           f"{[len(port) for port in ports]} and {[len(row) for row in rows]}")
    for port, row in zip(ports, rows):
        for name, bel in zip(port, row):
            ctx.cells[name].setAttr("BEL", bel)
            print(f"fixed {name} at {bel}")
