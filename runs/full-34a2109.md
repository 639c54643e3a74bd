# Fifth full-size place and route: bank compares a stage early, request by last word

Commit 34a2109, `make -j2 full` from a clean clone, with the tools and options of the
fourth run (runs/full-9f64e85.md): Yosys 0.69 `synth_ecp5 -nowidelut`, now on one thread
(YOSYS_MAX_THREADS=1), nextpnr-ecp5 0.11.1 `--placer static --router router1` with
flow/globals.py at pre-place, seeds 1 (the committed seed), 11, 23 and 37 side by side,
no allow-fail or allow-unconstrained option.

Three RTL changes separate it from the fourth run. The table bank takes its four tag
compares and the stamp order of its six way pairs in the read stage and registers them
as flags, so the take chain falls from 56 to 8 stages and the rank chain from 30 to 15
(d36793b). The lane sends the requested frame's last word index (`req_last`) instead of
its byte count, so the egress registers it without a carry chain (e06742b). The register
file loads each register from a strobe flop one cycle after the write executes, so no
enable sits behind the address decode (f00926a).

## Result

All four seeds meet every clock with no hold violation, and every seed routes in 9.5 to
11.0 minutes. Placement ends with 314,000 to 319,000 of estimated wire, where the fourth
run ended with 428,000 to 460,000, and the router has 215,600 arcs against 223,400. The
shorter bank chains are the likely cause: the table now sits in one block at the bottom
of the die (picture below), where it was spread across the lanes before.

| Clock | Target (MHz) | First run, seed 23 (7f7988c) | Fourth run, seed 1 (9f64e85) | Seed 1 | Seed 11 | Seed 23 | Seed 37 |
|---|---|---|---|---|---|---|---|
| clk_core | 93.75 | 55.96 | 108.38 | 96.14 | 109.65 | 110.56 | 105.98 |
| clk_tx | 125 | 133.89 | 158.15 | 155.21 | 174.73 | 170.44 | 173.55 |
| qspi_sck | 25 | 100.26 | 105.91 | 114.03 | 100.42 | 111.16 | 106.79 |
| tap_rxc[0] to [7], lowest | 125 | 105.99 (tap 4) | 143.76 (tap 4) | 138.81 (tap 7) | 135.54 (tap 2) | 130.34 (tap 2) | 138.31 (tap 3) |
| Hold violations | | 0 | 0 | 0 | 0 | 0 | 0 |
| Placement, routing (min) | | 7.8, 64.2 | 7.0, 41.6 | 5.5, 10.3 | 6.5, 9.5 | 5.3, 11.0 | 5.3, 10.1 |

The clk_core figure of the committed seed is lower than in the fourth run (96.14 against
108.38 MHz), with 0.27 ns of slack. All 11 clocks are on primary clocks on every seed.
Every crossing is inside one period of its destination clock, at most 3.43 ns
(clk_core to qspi_sck, seed 37; 21 crossings a seed). Utilization: 47,495 TRELLIS_COMB of
83,640, 37,775 flip-flops, 528 RAM write slices, 117 DP16KD, 11 DCCA, 89 I/O, 52 IOLOGIC,
no multipliers.

## Worst paths

The table, the lane request and the register writes no longer appear. Three of four
seeds now stop at the core reset or the table clear, where a signal from one register
drives a LUT near its source and then crosses the die into logic:

    seed 1, 10.40 ns, 1.65 ns logic, 8.75 ns routing
    clk-to-q  0.40   0.40 clocks.core_bridge.rst_out_TRELLIS_FF_Q.Q
    routing   1.89   2.29 clocks.rst_core_base (31,15) -> (57,23)
    logic     0.18   2.47 control_unit.registers.rst_LUT4_Z.F
    routing   2.82   5.28 rst_core (57,23) -> (101,8)
    logic     0.18   5.46 tools[1].tx.fifo_reset.request_LUT4_Z.F
    ...
    setup     0.00  10.40 egress_unit.ports[1].out_word[1]_TRELLIS_FF_Q_26.CE

The LUT is `rst_core = rst_core_base | rst_soft` in the clock and reset block, and the
path ends in the egress output buffer's enable through the transmit FIFO's reset request
and the egress discard logic. Seed 23 has the same path from `rst_soft` (9.05 ns). On
seed 37 the table clear request runs 3.44 ns from the register file to the same kind of
LUT and on through the table scheduler's round robin into an edge queue's `pop`
(9.44 ns). On seed 11 the worst path is the egress arbiter, from `grant_lane` through
the round robin into the priority mask's enable (9.12 ns).

The receive clocks' worst path, seed 23's tap 2 at 7.67 ns, runs from a captured RX_CTL
bit 1.71 ns to the MAC's decode and on into the reset of `partial`, 6 levels.

## Placement

![placement of seed 1](full-34a2109-seed1.png)

Lanes red, receive ports light red, table blue, egress green, transmit ports light
green, control purple, block RAMs outlined. No region constraints.

## Other results of the run

`make full` packed the committed seed's routed configuration with ecppack, after
scripts/check_delays.py read DEL_VALUE 39 back on all 40 receive inputs. The synthesized
netlist passed the five netlist tests (`tb/netlist/run`: smoke, errors, registers, mdio
and latency_mirror); its build took 23.6 minutes. The netlist is the one that seven
repeated syntheses of the same RTL gave, with and without threads.

The CI run of b1a0b8d, the same RTL, failed in its pack stage with 101 block RAMs: Yosys
had removed table banks 3 and 4 after their input pipes lost their write ports. A second
synthesis of that commit crashed in a worker thread. That is why synthesis now runs on
one thread (README, known issues).

Not checked: the routed design in simulation, and hold at any corner but the one that
nextpnr reports.
