top = "tap_lane"
parameters = {"LANE": 0}
clocks = {"clk": 125}

if "ctx" in globals():
    for net, frequency in clocks.items():
        ctx.addClock(net, frequency)
