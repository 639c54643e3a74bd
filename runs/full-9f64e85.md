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

All four seeds meet every clock with no hold violation. The core clock reaches 108.38,
104.78, 101.99 and 108.21 MHz against 93.75 MHz, where the third run reached 88.44 to
88.90 MHz. Seeds 1, 23 and 37 routed in 27 to 42 minutes. Seed 11 did not finish in the
first run, which was stopped after 51 minutes of routing with about 22,500 arcs left.
It was run again alone from the same netlist the next day and finished after 120.5
minutes of routing (placement gave the same checksum). Seed 11 was the slowest seed in
every run since the first.

| Clock | Target (MHz) | Third run, seed 1 (562a16a) | Seed 1 | Seed 11 | Seed 23 | Seed 37 |
|---|---|---|---|---|---|---|
| clk_core | 93.75 | 88.90 | 108.38 | 104.78 | 101.99 | 108.21 |
| clk_tx | 125 | 188.86 | 158.15 | 152.23 | 164.42 | 161.97 |
| qspi_sck | 25 | 109.60 | 105.91 | 101.69 | 97.09 | 107.07 |
| tap_rxc[0] to [7], lowest | 125 | 123.52 (tap 7) | 143.76 (tap 4) | 141.16 (tap 0) | 137.38 (tap 7) | 135.35 (tap 5) |
| Hold violations | | 0 | 0 | 0 | 0 | 0 |
| Placement, routing (min) | | 8.4, 42.5 | 7.0, 41.6 | 6.1, 120.5 | 6.7, 38.5 | 6.1, 27.1 |

## Seed 11's routing time

router1 needed about as many iterations on seed 11 as on the others (504,000 against
about 490,000 on seed 1), but each took longer once fewer than 40,000 arcs were left:
25 to 89 s per 1,000 iterations against 3 to 10 s on seed 1, so the last 23,000 arcs
took 67 minutes.

    Info:     300000 |    82442     213655 |  328   669 |     51957|      10.13    1393.21|
    Info:     400000 |   128719     266662 |  594   406 |     23451|      25.14    3155.85|
    Info:     450000 |   156706     288634 |  626   374 |     16097|      45.13    4942.65|
    Info:     500000 |   181084     313026 |  326   575 |      3488|      21.05    7113.18|

The rerun shared the machine with synthesis and simulation jobs (load average up to
16 on 15 cores), so part of that time is the machine's. The arcs left at the end are
the table's, whose worst path on this seed runs from a bank's `from_result` register
into its take chain (2.19 ns of route, from (91,43) to (112,62)). router2, tried on the
same placement, cut the overused wires from 72,077 to 11,181 in ten iterations and
then diverged to 19,132 by iteration 18, so it was stopped. The fix carried into the
next run is the bank change that takes the tag and stamp compares a stage early, which
shortens the take and rank chains from 56 and 30 stages to 8 and 15.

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
On seed 11 it is the table bank's compare loop, 9.54 ns from bank 1's `from_result`
register through the take and insert chains, the path the table's out-of-context run
also reports (runs/ooc-units.md).

## Placement

![placement of seed 37](full-9f64e85-seed37.png)

Colours as before: lanes red, receive ports light red, table blue, egress green,
transmit ports light green, control purple. No region constraints.

The bitstream was packed by hand from the committed seed's routed configuration with
DEL_VALUE 39 read back on all 40 receive inputs, and the synthesized netlist passed the
five netlist tests (`tb/netlist/run`); the bitstream is not kept. Not checked: the
routed design in simulation.
