# Third full-size place and route: every clock on a primary clock

Commit 562a16a, `make full` from a clean clone of the committed sources, the same tools
and options as before with one addition: flow/pnr.sh passes flow/globals.py to every
seed with `--pre-place`. Seeds 1 (the committed seed), 11, 23 and 37 side by side on a
shared machine. Synthesis took 8 minutes.

Against the second run (runs/full-6d68489.md) this commit adds the counting of every
loss by cause, the tool-port link source, the out-of-context fixes of the receive and
transmit ports, the lane and the egress, the round-robin mask from the registered grant,
the receive FIFOs in distributed RAM, the global clock order and the valid-gated bank
loads. A run of the commit before the last one (afea1d9) was stopped after 80 minutes of
routing with 68,000 to 131,000 arcs left on every seed, to give this one the machine.

## Result

All 11 clocks are routed on primary clocks on every seed (clk_tx on 0, clk_core on 1,
qspi_sck and the eight receive clocks on 2 to 10). Routing took 37 to 59 minutes on
three seeds where the second run needed 89 to 125. No seed meets the core clock: it
reaches 79.44 to 88.90 MHz against 93.75 MHz. Tap 7's receive clock misses by 1.5 ns on seed 1. No seed
has a hold violation. Seed 11 finished after 137 minutes (7.8 placing, 118.9 routing)
with clk_core at 79.44 MHz and every other clock met.

| Clock | Target (MHz) | Second run, seed 1 (6d68489) | Seed 1 | Seed 23 | Seed 37 |
|---|---|---|---|---|---|
| clk_core | 93.75 | 95.04 | 88.90 | 88.64 | 88.44 |
| clk_tx | 125 | 161.94 | 188.86 | 185.70 | 160.10 |
| qspi_sck | 25 | 109.60 | 109.60 | 109.19 | 109.58 |
| tap_rxc[0] to [7], lowest | 125 | 142.41 | 123.52 (tap 7) | 144.61 (tap 7) | 142.51 (tap 7) |
| Hold violations | | 0 | 0 | 0 | 0 |
| Placement, routing (min) | | 10.4, 89.4 | 8.4, 42.5 | 11.0, 59.1 | 8.3, 37.4 |

Every crossing is inside one period of its destination clock, at most 3.2 ns.
Utilization: 48,167 TRELLIS_COMB of 83,640, 37,670 flip-flops, 656 RAM write slices,
117 DP16KD, 11 DCCA, 89 I/O, 52 IOLOGIC, no multipliers.

## Worst paths and their cause

On every seed the core clock's worst path starts at a lane's result arrival register,
which sits beside the table, runs through the result match (sequence compare, `taken`)
and crosses back to the lane's own counters, with two routes of 2.0 to 3.2 ns. On seed
23 it starts at taps[7]'s register and ends in taps[1]: synthesis had merged the eight
lanes' identical arrival registers into one set.

    clk-to-q   0.40   0.40 taps[7].lane.prober.result_in_TRELLIS_FF_Q_2.Q
    routing    2.54   4.00 ... (89,56) -> (38,57)
    logic      0.18   4.18 taps[1].lane.prober.taken_LUT4_Z.F
    routing    2.46   6.65 ... (38,57) -> (19,30)
    setup      0.29  11.28 taps[1].lane.port_offered_TRELLIS_FF_Q.LSR

The fix passes the result and the credit through a second register in the lane, which
loads only results of its own lane, so each lane keeps its own copy and the route across
the die runs from register to register (4e1fea9 and 9f64e85). Tap 7's receive path on
seed 1 runs from the DDR capture registers beside the pins 1.96 ns across to the MAC and
through seven levels into the reset of `partial`.

## Placement

![placement of seed 1](full-562a16a-seed1.png)

Colours as before. Without region constraints the table fills the bottom and right and
the lanes the top and middle, with lane logic scattered into the table's rows.

`make full` stopped at its netlist tests, which did not build at this commit (the bench
read internal signals in pins-only mode; fixed in 8a56d68). The netlist of this commit
then passed all five tests with the fixed bench, and `make bitstream` run by hand read
back DEL_VALUE 39 on all 40 receive inputs and packed the committed seed's configuration
into a 1.4 MB bitstream, which is not kept. Not checked: the routed design in simulation.
