top = "tool_tx_port"
clocks = {"clk_core": 125, "clk_tx": 167}
domains = {"rst_tx": "clk_tx"}

# tool port 0
pins = {
    "txc": ["tool_txc[0]"],
    "tx_ctl": ["tool_tx_ctl[0]"],
    "txd": ["tool_txd[0]", "tool_txd[1]", "tool_txd[2]", "tool_txd[3]"],
    "rxc": ["tool_rxc[0]"],
    "rx_ctl": ["tool_rx_ctl[0]"],
    "rxd": ["tool_rxd[0]", "tool_rxd[1]", "tool_rxd[2]", "tool_rxd[3]"],
}

if "ctx" in globals():
    for net, frequency in clocks.items():
        ctx.addClock(net, frequency)
