top = "dedup_table"
clocks = {"clk": 125}

if "ctx" in globals():
    for net, frequency in clocks.items():
        ctx.addClock(net, frequency)
