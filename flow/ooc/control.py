top = "control"
clocks = {"clk": 125, "qspi_sck": 33.3}

# the qspi pins are sampled and driven by the serial clock
domains = {"qspi_cs_n": "qspi_sck", "qspi_io_in": "qspi_sck", "qspi_io_out": "qspi_sck", "qspi_io_oe": "qspi_sck"}

if "ctx" in globals():
    for net, frequency in clocks.items():
        ctx.addClock(net, frequency)
