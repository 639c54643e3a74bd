top = "tap_rx_port"
clocks = {"clk_core": 125, "rxc": 167}

# tap 4
pins = {
    "rxc": ["tap_rxc[4]"],
    "rx_ctl": ["tap_rx_ctl[4]"],
    "rxd": ["tap_rxd[16]", "tap_rxd[17]", "tap_rxd[18]", "tap_rxd[19]"],
}

if "ctx" in globals():
    for net, frequency in clocks.items():
        ctx.addClock(net, frequency)
