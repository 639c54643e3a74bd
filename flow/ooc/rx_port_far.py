exec(open("flow/ooc/rx_port.py").read())

# The receive port placed far from its pins, as tap 3 was on seed 23 of
# 31eccbe. The flip-flops fed by the IDDRX1F cells are fixed beside the pins
# and the core-side ring registers, which stand in for the lane, at the die's
# centre about 60 columns away. Single-cell BEL attributes are used because
# nextpnr-ecp5 0.11.1 does not finish placing with regions.
near = (125, 42)
far = (64, 42)


def free_sites(centre, count):
    sites = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != "TRELLIS_FF" or not ctx.checkBelAvail(bel):
            continue
        loc = ctx.getBelLocation(bel)
        distance = abs(loc.x - centre[0]) + abs(loc.y - centre[1])
        if distance <= 4:
            sites.append((distance, loc.x, loc.y, loc.z, str(bel)))
    if len(sites) < count:
        raise RuntimeError(f"only {len(sites)} free flip-flop sites near {centre}")
    return [site[-1] for site in sorted(sites)[:count]]


def fix(cells, centre):
    for name, bel in zip(sorted(cells), free_sites(centre, len(cells))):
        ctx.cells[name].setAttr("BEL", bel)
        print(f"fixed {name} at {bel}")


if "ctx" in globals():
    capture = []
    ring = []
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF":
            continue
        source = cell.ports["DI"].net
        if source is not None and source.driver.cell is not None and source.driver.cell.type == "IDDRX1F":
            capture.append(name)
        elif not name.startswith("unit."):
            ring.append(name)

    # every RXD and RX_CTL bit on both edges, and every ring register
    if len(capture) != 10 or len(ring) != 41:
        raise RuntimeError(f"expected 10 capture and 41 ring flip-flops, found {len(capture)} and {len(ring)}")
    fix(capture, near)
    fix(ring, far)
