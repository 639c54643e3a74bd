# Second full-size place and route: credit link and registered scheduler

Commit 6d68489, `make full` from the committed sources, the same tools and options as the
first run (runs/full-7f7988c.md): Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5
0.11.1 `--placer static --router router1` on seeds 1 (the committed seed), 11, 23 and 37
side by side, no allow-fail or allow-unconstrained option. The machine was shared with
other runs (load average 10 to 30). Synthesis took 8 minutes.

The commit holds the lane-to-table credit link, the registered round-robin grant, the
arrival registers on the result and grant buses, and the receive FIFO's full flag made a
cycle ahead (7c955af). It has none of the later loss counting, link source or unit
timing fixes.

## Result

The committed seed and seed 11 meet every clock with no hold violation: clk_core reaches
95.04 and 94.63 MHz against 93.75 MHz. Seed 37 misses clk_core at 92.76 MHz. Seed 23 had
not finished routing after 124 minutes (141,973 arcs left, each batch of 1,000 taking 25
to 115 s) and was stopped, so this run reports three seeds of four.

| Clock | Target (MHz) | First run, seed 23 (7f7988c) | Seed 1 | Seed 11 | Seed 37 |
|---|---|---|---|---|---|
| clk_core | 93.75 | 55.96 | 95.04 | 94.63 | 92.76 |
| clk_tx | 125 | 133.89 | 161.94 | 164.53 | 153.66 |
| qspi_sck | 25 | 100.26 | 109.60 | 116.71 | 109.94 |
| tap_rxc[0] to [7], lowest | 125 | 105.99 | 142.41 (tap 4) | 133.73 (tap 4) | 143.78 (tap 4) |
| Hold violations | | 0 | 0 | 0 | 0 |
| Placement, routing (min) | | 7.8, 64.2 | 10.4, 89.4 | 11.7, 125.4 | 11.8, 106.5 |

The 21 crossings run from 0.95 to 3.16 ns on seed 1 (clk_core into tap_rxc[1]), each
inside one period of its destination clock. Utilization: 45,313 TRELLIS_COMB, 34,500
flip-flops, 125 DP16KD, 11 DCCA.

## Worst paths

The core clock's worst path on seed 1, 10.52 ns, starts at the core reset register in
`clocks`, crosses the die to the scheduler in 3.54 ns, and runs through the round-robin
choice into the enable of the priority mask through a carry chain (`chosen - 1`). That
mask now comes from the registered grant (ec9c938), which takes the chain and the choice
off this path.

    clk-to-q   0.40   0.40 clocks.core_bridge.rst_out_TRELLIS_FF_Q.Q
    routing    3.54   3.93 clocks.rst_core_base (65,7) -> (49,60)
    logic      0.18   7.89 table_unit.u_sched.chosen_LUT4_Z_2.F
    logic      0.29   9.45 table_unit.u_sched.priority_mask_..._CCU2C_S1$CCU2_COMB1.F
    setup      0.00  10.52 table_unit.u_sched.priority_mask_TRELLIS_FF_Q_4.CE

Seed 37's worst path, 10.78 ns, stays inside tap 2's lane: the clock-loss flag, the
intake's open-frame logic and the parser's IP-length carry chains into the reset of
`close_length`, with one 3.04 ns route inside the lane. The lane's parser and intake were
restructured after this run (a6d0028).

## Global clocks and router time

The router's log shows only 8 of the 11 clocks routed on primary clocks. nextpnr-ecp5
gives a clock with any load other than a slice or I/O clock pin (a DP16KD clock counts
as such) only networks 0 to 7 and hands out the lowest free network in its DCCA order,
in which clk_core, clk_tx and tap_rxc[4] came last. Those three were routed in the
fabric, clk_core with its 34,500 flip-flop and block RAM loads among them, on this run
and on the first. The receive FIFOs moved to distributed RAM and flow/globals.py now
orders the DCCAs before placement (afea1d9).

Routing took 89 minutes on seed 1 and did not converge on seed 23 within 124 minutes.
The router spends its time on rip-up (more than half the re-routed arcs in every batch
after the first hour).

## Placement

![placement of seed 1](full-6d68489-seed1.png)

Colours as in the first run: lanes red, receive ports light red, table blue, egress
green, transmit ports light green, control purple. No region constraints (doc/floorplan.rst,
State). The table sits in the lower right and the lanes across the top and left.

Not checked in this run: the routed design in simulation, and seed 23, which was stopped.
