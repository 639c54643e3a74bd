# Sixth and seventh full-size runs: reset from one flop, egress round robin

Two runs of `make -j2 full` from clean clones, with the tools and options of the fifth
run (runs/full-34a2109.md): Yosys 0.69 `synth_ecp5 -nowidelut` on one thread,
nextpnr-ecp5 0.11.1 `--placer static --router router1` with flow/globals.py at
pre-place, seeds 1 (the committed seed), 11, 23 and 37 side by side, no allow-fail or
allow-unconstrained option. The second run shared the machine with the first for its
first 8 minutes and with a CI run.

- 9ac2cbe adds two changes to 34a2109. `rst_core` leaves one flop that takes the soft
  reset at its input, instead of the OR of the reset bridge and the soft reset flop, and
  is equal to it at every edge and under asynchronous set (formal/reset, in
  `make formal`). The table registers the clear request on arrival, so a clear starts
  one core cycle later.
- 31eccbe adds the egress change of 7977889. The three recent-grant masks are kept as
  one, whether the chosen lane fits comes out of its own carry chain, the next pointer
  comes from the round robin's borrow chain, and the queue RAM has no read bypass.

## Result

9ac2cbe meets every clock on all four seeds with no hold violation. On 31eccbe the
committed seed and seeds 11 and 37 meet every clock, and seed 23 misses tap 3's receive
clock by 3 %. No seed has a hold violation.

| Clock | Target (MHz) | 34a2109, seed 1 | 9ac2cbe seed 1 | 11 | 23 | 37 | 31eccbe seed 1 | 11 | 23 | 37 |
|---|---|---|---|---|---|---|---|---|---|---|
| clk_core | 93.75 | 96.14 | 107.70 | 109.00 | 116.37 | 116.92 | 110.73 | 109.64 | 114.34 | 114.29 |
| clk_tx | 125 | 155.21 | 168.58 | 158.78 | 173.58 | 166.92 | 130.45 | 143.12 | 139.80 | 160.95 |
| qspi_sck | 25 | 114.03 | 104.76 | 104.49 | 108.86 | 112.31 | 103.80 | 105.20 | 109.70 | 98.02 |
| tap_rxc, lowest | 125 | 138.81 (7) | 148.63 (5) | 142.61 (4) | 140.85 (7) | 143.33 (3) | 140.85 (3) | 137.55 (3) | **121.07 (3)** | 130.33 (2) |
| Hold violations | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Placement, routing (min) | | 5.5, 10.3 | 6.8, 10.6 | 6.2, 12.4 | 6.9, 14.2 | 8.1, 10.8 | 5.8, 12.8 | 6.4, 11.8 | 7.4, 12.3 | 5.3, 13.7 |

Every crossing is inside one period of its destination clock, at most 3.68 ns on
9ac2cbe (clk_core to qspi_sck, seed 37) and 3.44 ns on 31eccbe. Utilization of 31eccbe:
47,359 TRELLIS_COMB of 83,640, 37,608 flip-flops, 528 RAM write slices, 117 DP16KD,
11 DCCA, 89 I/O, 52 IOLOGIC, no multipliers. The egress change removed 168 flip-flops,
most of them the queue's read bypass.

## Worst paths

The reset and clear sources no longer appear. On 9ac2cbe the committed seed's worst core
path runs from a lane probe's `outstanding` count into the reset of a port counter flag
(9.28 ns), seed 11's from the register file's address into a write strobe (9.17 ns), and
seeds 23 and 37 end in the egress round robin (8.59 and 8.55 ns). On 31eccbe the
committed seed's worst core path starts at the statistics count ROM, whose block RAM
output takes 4.10 ns, and ends in the statistics memory (9.03 ns, 5.79 ns of it cells);
seeds 11 and 37 run from the egress's registered requests into `recent_any` (9.12 and
8.75 ns), and seed 23 from a lane reader's `last_word` into a reset (8.75 ns).

Seed 23's miss on tap 3 is a placement outlier. The placer set tap 3's receive port 40
to 54 columns from its pins (median column 49 for pins at column 2), so the captured
RX_CTL bit runs 2.16 ns to the MAC's decode before six levels of logic:

    clk-to-q  0.40  0.40 taps[3].rx.captured_fall_TRELLIS_FF_Q_1.Q
    routing   2.16  2.56 taps[3].rx.captured_fall[1] (2,54) -> (42,54)
    ...
    setup     0.29  8.26 taps[3].rx.fill_TRELLIS_FF_Q_1.LSR
    1.94 ns logic, 6.32 ns routing

Out of context, with the port beside its pins, the receive clock's worst path is 4.92
ns (runs/ooc-units.md). Every other seed of the last three runs keeps every receive clock at
130 MHz or more. A region constraint would hold the port beside its pins, but
nextpnr-ecp5 0.11.1 does not finish placing with regions (doc/floorplan.rst). A second
fabric register after the capture register would let the placer split that route, at
one receive cycle (8 ns) of latency; it was not made.

## Placement

![placement of seed 23 of 31eccbe](full-31eccbe-seed23.png)

Lanes red, receive ports light red, table blue, egress green, transmit ports light
green, control purple, block RAMs outlined. Tap 3's receive port is the light red
band left of centre, a little below the middle of the die.

## Other results

Both runs packed the committed seed's routed configuration with ecppack after
scripts/check_delays.py read DEL_VALUE 39 back on all 40 receive inputs. The netlists of
both passed the five netlist tests (smoke, errors, registers, mdio, latency_mirror).
Both `make full` runs exit 0. The timing verdict (scripts/timing_report.py) asks for
every clock on the committed seed and on at least one other, and prints seed 23's miss
of 31eccbe with nextpnr's error line.

Not checked: the routed designs in simulation, and hold at any corner but the one that
nextpnr reports.
