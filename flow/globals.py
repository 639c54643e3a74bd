# nextpnr-ecp5 --pre-place script for the global clock networks
#
# The global router takes the DCCAs in the order of ctx.cells and gives each
# the lowest free network, but a clock with a load that is not a slice or
# I/O clock pin (a block RAM clock counts as such) may only use networks 0 to
# 7, and one that finds none left is routed in the fabric. With eleven clocks,
# the core and transmit clocks, which have the most loads and the block RAMs,
# come last and lose. This script moves the nets between the DCCA cells, each
# net with its cell's placement, so that those clocks come first, and stops
# if any clock would still go without a network.

import sys

CLOCK_PORTS = {
    "TRELLIS_FF": ("CLK",),
    "TRELLIS_COMB": ("WCK",),
    "TRELLIS_SLICE": ("CLK", "WCK"),
    "IOLOGIC": ("CLK",),
    "SIOLOGIC": ("CLK",),
}


def each(container):
    cursor = iter(container)
    while True:
        try:
            yield next(cursor)
        except StopIteration:
            return


def port_net(cell, port):
    for name, info in each(cell.ports):
        if name == port:
            return info.net.name if info.net is not None else None
    return None


def drives_fabric(net_name):
    net = ctx.nets[net_name]
    for user in each(net.users):
        if user.port not in CLOCK_PORTS.get(user.cell.type, ()):
            return True
    return False


buffers = [name for name, cell in each(ctx.cells) if cell.type == "DCCA"]
clocks = []
for name in buffers:
    cell = ctx.cells[name]
    clocks.append({
        "input": port_net(cell, "CLKI"),
        "output": port_net(cell, "CLKO"),
        "enable": port_net(cell, "CE"),
        "bel": cell.bel,
        "strength": cell.belStrength,
    })
for clock in clocks:
    clock["fabric"] = drives_fabric(clock["output"])

# fabric clocks first, the rest in their old order
wanted = [c for c in clocks if c["fabric"]] + [c for c in clocks if not c["fabric"]]

for name in buffers:
    cell = ctx.cells[name]
    for port in ("CLKI", "CLKO", "CE"):
        if port_net(cell, port) is not None:
            ctx.disconnectPort(name, port)
    ctx.unbindBel(cell.bel)

for name, clock in zip(buffers, wanted):
    ctx.connectPort(clock["input"], name, "CLKI")
    ctx.connectPort(clock["output"], name, "CLKO")
    if clock["enable"] is not None:
        ctx.connectPort(clock["enable"], name, "CE")
    ctx.bindBel(clock["bel"], ctx.cells[name], clock["strength"])

# the router's assignment, replayed
free = list(range(16))
for name in [n for n, c in each(ctx.cells) if c.type == "DCCA"]:
    output = port_net(ctx.cells[name], "CLKO")
    fabric = drives_fabric(output)
    usable = [g for g in free if g < 8] if fabric else free
    if not usable:
        print("globals: no network left for %s" % output)
        sys.exit(1)
    network = usable[0]
    free.remove(network)
    print("globals: %s on network %d%s" % (output, network, " (fabric)" if fabric else ""))
