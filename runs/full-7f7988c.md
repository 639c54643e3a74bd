# First full-size place and route

Commit 7f7988c, `make full` from the committed sources: Yosys 0.69 `synth_ecp5
-nowidelut`, then nextpnr-ecp5 0.11.1 `--85k --package CABGA381 --speed 8 --placer static
--router router1` against constraints/jolof.lpf on seeds 1 (the committed seed), 11, 23
and 37 side by side, with no allow-fail or allow-unconstrained option. Synthesis took
about 19 minutes with other jobs on the machine.

Seed 23 finished after 79.7 minutes (placement 7.8 minutes, routing 64.2 minutes) and
seed 11 after 105.0 minutes (placement 8.8, routing 88.7). After 106 minutes seeds 1 and
37 were still routing with 41,803 and 18,239 arcs left; they were stopped unfinished, so
this run reports two seeds, not the four that sign-off needs, and not the committed
seed.

## Result

Timing is not met on either finished seed. The core clock reaches 56 MHz of 93.75, and
three or four of the eight receive clocks miss 125 MHz. No hold violation is reported,
and every clock crossing is routed well inside one period of its destination clock.

| Clock | Target (MHz) | Seed 23 (MHz) | Seed 11 (MHz) |
|---|---|---|---|
| clk_core | 93.75 | 55.96 | 56.08 |
| clk_tx | 125 | 133.89 | 142.45 |
| qspi_sck | 25 | 100.26 | 100.14 |
| tap_rxc[0] | 125 | 141.80 | 149.81 |
| tap_rxc[1] | 125 | 141.42 | 146.67 |
| tap_rxc[2] | 125 | 111.89 | 98.22 |
| tap_rxc[3] | 125 | 136.04 | 130.62 |
| tap_rxc[4] | 125 | 105.99 | 109.64 |
| tap_rxc[5] | 125 | 119.15 | 131.29 |
| tap_rxc[6] | 125 | 140.15 | 144.49 |
| tap_rxc[7] | 125 | 107.37 | 109.63 |

| Resource | Used | Of |
|---|---|---|
| TRELLIS_COMB (LUT, carry and RAM slices) | 44,108 | 83,640 |
| TRELLIS_FF | 32,371 | 83,640 |
| DP16KD | 125 | 208 |
| DCCA (global clocks) | 11 | 56 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 89 | 365 |
| IOLOGIC (IDDRX1F, ODDRX1F with DELAYG) | 52 | 224 |
| MULT18X18D | 0 | 156 |

The 21 crossing paths between clocks of different frequency run from 0.92 to 3.51 ns on
seed 23 (clk_core into tap_rxc[7], against 8 ns) and at most 3.38 ns on seed 11; scripts/timing_report.py lists each. The
packed configuration sets DEL_VALUE 39 (SCLK_CENTERED) on all 40 receive inputs, read back
by scripts/check_delays.py, and ecppack packed it into a bitstream of 1.3 MB, which is
not kept.

## Worst paths and their cause

Both seeds end on the same core path (17.83 ns on seed 11, from tap 1's lane). On seed
23 the core clock's worst path, 17.87 ns with 0.18 ns a LUT and 1.75 ns for the longest
net, starts at a lane's probe register, runs through the table scheduler's round-robin
choice over eight lanes and its sweep-preemption test, and ends at the scheduler's
last-lane register. It is about 25 LUT levels, and the lane registers sit at the die's
side while the scheduler sits with the banks.

    clk-to-q   0.40   0.40 taps[4].lane.control_TRELLIS_FF_Q
    routing    1.75   2.83 ... -> taps[7].lane.probe_accepted_...
    logic      0.18   5.57 table_unit.u_sched.chosen_...
    routing    0.91  12.36 ... -> table_unit.u_sweeper.pending_...
    routing    1.55  17.10 ... -> table_unit.u_sched.last_lane_TRELLIS_FF_Q_CE_LUT4_Z
    setup      0.00  17.87 table_unit.u_sched.last_lane_TRELLIS_FF_Q

The receive clocks' worst path, 9.44 ns on tap 4 and 9.31 ns on tap 7, is the crossing
FIFO's write side: the write enable, a carry chain for the next binary pointer, its
gray code, and a ten-bit compare against the synchronized read pointer into the full
flag, with 6.08 ns of routing on tap 7. The taps that pass have the same path placed
tighter.

    clk-to-q   0.40   0.40 taps[4].rx.put_TRELLIS_FF_Q
    logic      0.35   3.35 taps[4].rx.fifo.wr_bin_next_CCU2C_S1_2$CCU2_COMB0
    logic      0.18   4.49 taps[4].rx.fifo.wr_gray_next_LUT4_Z_1
    setup      0.00   9.44 taps[4].rx.fifo.wr_full_TRELLIS_FF_Q

## Placement

![placement of seed 23](full-7f7988c-seed23.png)

Colours: lanes red, receive ports light red, table blue, egress green, transmit ports
light green, control purple; block RAM tiles are outlined. Nothing is constrained to a
region, so the placer put the table on the right and bottom and the lanes on the left
and top, and the lanes of taps 4 to 7 sit across the die from their pins on the right.
This is not the floorplan that the specification plans.

## Before and after

| Figure | Trial (uncommitted tree, router2) | This run (7f7988c, router1, seed 23) |
|---|---|---|
| clk_core after placement (estimate) | 53.5 MHz | 50.4 MHz (seed 11) |
| clk_core routed | not reached | 55.96 MHz |
| Router | overuse grew from 15,534 to 20,468 over iterations 7 to 12, stopped | converged in 64 minutes |

The trial showed router2's overuse growing after its seventh iteration, so the flow
moved to router1, which converged.

## Fixes for the next run

1. Table scheduler: register each lane's probe at the table's edge and make the round
   robin choice from registered requests in a tree of a few LUT levels, with the sweep
   preemption decided a cycle ahead.
2. Receive crossing FIFO: keep the next write pointer, its gray code and the full flag
   registered one cycle ahead, so the write side has no carry chain in front of the
   compare.
3. Floorplan: constrain each lane and its receive port to the side of its bank and the
   table banks to the middle of the EBR rows, as the specification plans.
4. Run all four seeds to the end; the committed seed did not finish in 85 minutes.

Not checked in this run: the receive and transmit I/O timing against the PHY (outside
the Trellis timing data), the routed design in simulation, and the other three seeds.
