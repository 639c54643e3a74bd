# Fourth full-size place and route: results and credits through two lane registers

Commit 9f64e85 (the RTL of the landed commit), `make full` from a clean clone, with the
same tools and options as the third run (runs/full-562a16a.md): Yosys 0.69
`synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--placer static --router router1` with
flow/globals.py at pre-place, seeds 1 (the committed seed), 11, 23 and 37 side by side,
no allow-fail or allow-unconstrained option.

The only change from the third run is in `lane_probe`: the result and the credit reach
the lane through two registers, and the second loads only the lane's own results, so
synthesis can no longer merge the eight lanes' copies into one.

## Result

The committed seed, seed 23 and seed 37 meet every clock with no hold violation. The core
clock reaches 108.38, 101.99 and 108.21 MHz against 93.75 MHz, where the third run
reached 88.44 to 88.90 MHz. Routing took 27 to 42 minutes. Seed 11 had placed in 7.3
minutes and was still routing after 51, with about 22,500 arcs left and fewer than 1,000
gained a minute, when the run was stopped, so this run reports three seeds of four.
Seed 11 was the slowest seed in every run since the first.

| Clock | Target (MHz) | Third run, seed 1 (562a16a) | Seed 1 | Seed 11 | Seed 23 | Seed 37 |
|---|---|---|---|---|---|---|
| clk_core | 93.75 | 88.90 | 108.38 | not finished | 101.99 | 108.21 |
| clk_tx | 125 | 188.86 | 158.15 | not finished | 164.42 | 161.97 |
| qspi_sck | 25 | 109.60 | 105.91 | not finished | 97.09 | 107.07 |
| tap_rxc[0] to [7], lowest | 125 | 123.52 (tap 7) | 143.76 (tap 4) | not finished | 137.38 (tap 7) | 135.35 (tap 5) |
| Hold violations | | 0 | 0 | not finished | 0 | 0 |
| Placement, routing (min) | | 8.4, 42.5 | 7.0, 41.6 | 7.3, stopped at 51 | 6.7, 38.5 | 6.1, 27.1 |

All 11 clocks are on primary clocks on every seed. Every crossing is inside one period
of its destination clock, at most 3.84 ns on seed 37. Utilization: 48,070 TRELLIS_COMB
of 83,640, 37,726 flip-flops, 656 RAM write slices, 117 DP16KD, 11 DCCA, 89 I/O,
52 IOLOGIC, no multipliers.

## Worst paths

The lanes' result match no longer appears. On seed 37 the core clock's worst path,
9.24 ns, starts at a lane reader's entry pointer, runs through the frame list and the
request logic into `req_bytes`, crosses to the egress (1.94 ns) and ends in the carry
chain that turns the byte count into words for `need_in`. It is the one unit-to-unit
path that still carries logic at both ends (runs/ooc-units.md, Ports).

    clk-to-q   0.40   0.40 taps[1].lane.g_reader[1].reader.entry_TRELLIS_FF_Q.Q
    logic      0.18   5.27 egress_unit.req_LUT4_Z_8.F
    routing    1.94   8.33 ... (16,28) -> (50,28)
    logic      0.35   8.68 egress_unit.need_in_..._CCU2C_S1_2$CCU2_COMB0.FCO

On the committed seed the worst core path, 9.23 ns, runs from the register file's write
data through the address compare into the enable of a lane mask register (2.44 ns of
logic, 6.79 ns of routing). On seed 23 it is the same lane-to-egress request path.

## Placement

![placement of seed 37](full-9f64e85-seed37.png)

Colours as before: lanes red, receive ports light red, table blue, egress green,
transmit ports light green, control purple. No region constraints.

The bitstream was packed by hand from the committed seed's routed configuration with
DEL_VALUE 39 read back on all 40 receive inputs, and the synthesized netlist passed the
five netlist tests (`tb/netlist/run`); the bitstream is not kept. Not checked: the
routed design in simulation.
