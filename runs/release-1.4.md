# Release 1.4

Release 1.4 is commit e620899. Its design is that of release 1.3 (02cf70e) with the ID
register at minor version 4 and the mends of faults found in release 1.3 after it was
made: the receive FIFO's reset handshake, the QSPI slave's handling of a board reset
inside a transaction, the MDIO master's reset, the count of a frame whose tap clock
stops before its mark reaches the crossing FIFO, and the parser's word 0. It adds a
top-level test for each fault, a testbench of the receive port and lane together, a
coverage check that fails below 90 % and a timing report that bounds each crossing by
the shorter of its two clocks' periods. `make release` ran on a clean clone of it, with
build/ empty, an empty HOME and only PATH kept from the environment, at nice 10, in
55.6 minutes: CI 737 s, then the four seeds, the netlist tests, the full and release
sets, coverage, tap_lane and the receive port out of context, the equivalence proofs,
the table's netlist run with its planted faults and the receive guard's planted fault
side by side in 2,068 s, the bitstream and flash image 24 s, the timing summary 2 s,
the Murphi models 298 s and the model's miss-rate cases 205 s. Every stage passed and scripts/release_summary.py found every
section. Tools as in release 1.3: Yosys 0.69 (`synth_ecp5 -nowidelut`, one thread),
nextpnr-ecp5 0.11.1 (`--placer static --router router1`, flow/globals.py at pre-place,
no allow-fail or allow-unconstrained option), ecppack and ecpunpack, Verilator 5.046,
Icarus Verilog 13, gcc 12.4, SBY with Yices and abc, Rumur.

## Sign-off

| Item | Requirement | Release 1.4 (e620899) | State |
|---|---|---|---|
| CI | lint, self-checking top level against the model, synthesis, pack | 13 of 13 stages; register table (3 outputs, 83 package constants), library host tests (466 checks), lint, model tests (7 files, 171,708 checks), unit benches (lane 56,521, receive port and lane 5,304, MAC 414, egress 305, control 5,092 checks, table 22 tests), top-level short set 54 of 54, four-state runs 2 of 2, five sby proofs, synthesis, pack | met |
| Planted faults | at least three, one in constraints or flow settings, the table only gains rows | 5 of 5 caught | met |
| Lane growth | tap_lane at most 1.10 times release 1.0, a third above the core clock | 2,997 COMB, 1.095 times 2,737; 1,455 flip-flops, 1.105 times 1,317; 131.86, 133.67 and 127.84 MHz against 125 | met in LUTs, not in flip-flops |
| Same pinout | every pin, bank and standard of the LPF unchanged | `git diff 3d3278c e620899 -- constraints/pinplan.csv constraints/jolof.lpf` is empty | met |
| Lane recovery after a reset with its tap clock stopped | requirement 3, the lane recovers within one frame of the clock's return | core_reset_stopped, board_reset_stopped, phy_start_late, core_reset_slow_clock pass, and each failed on the handshake before cbc92aa | met in simulation |
| Board reset inside a QSPI transaction | no register written, no bus driven | qspi_board_reset passes, 28 errors on the slave before bfc4d6d; control bench five cut-transaction cases | met in simulation |
| Core reset during an MDIO frame | no cut frame at a PHY, links up within the stated bound | mdio_reset_write, mdio_reset_poll (short) and their 64-bit sweeps (full) pass; port 0 up within 98.60 us against 99.84 us; 44 and 213 errors on the master before 472039d | met in simulation |
| A frame cut by a tap clock stop is counted | requirement 3 | partial_stop, partial_return, partial_slow, mark_margin pass, and fail on the port and lane before 8d7e6b3; a stop on the first RX_DV sample is not counted (known issue 7); receive port and lane bench 5,304 checks, 37 fail on a copy without the fix of design review RM-6 | met in simulation, except the first sample |
| First frame after power-up | no unknown control output after reset | four-state first-frame case passes, and shows lane 0's probe unknown on the parser before 0f6d1ca | met |
| Rates at full length | eight taps of back-to-back 64-byte frames, 11.9 Mpps, lose nothing before the duplicate check | full_load and full_load_blanks: 35,712 frames in 3,000.5 us (11.902 Mframes/s), all probed, 0 lost, 17,856 duplicates | met |
| Added latency | under 1 us, last byte in to first byte out on an idle tool port | at most 483.5 ns in full_load, 485.7 ns in full_load_blanks and 487.6 ns in latency_mirror | met |
| Miss rate | at most 1 % at full 64-byte load, 250 us window | worst case 0.589 % (upper 95 % bound 0.604 %) with copies 240 to 249 us late and 1 % duplicates | met |
| Timing at full size | every clock, hold too, on the committed seed and one of three others, all four reported | all four seeds meet every clock with no hold violation: clk_core 100.81, 101.98, 98.30, 102.53 MHz against 93.75; clk_tx 138.50, 149.19, 140.33, 142.88 MHz; lowest receive clock 178.03, 189.04, 175.19, 182.25 MHz against 125 | met |
| Global clocks | eight receive clocks and the PLL outputs on the global network | 11 of 11 clocks on primary clocks, 11 DCCAs | met |
| Pins | every port with its pin and I/O standard | 89 of 89 ports, checked against the device database and by nextpnr without allow-unconstrained | met |
| Clock crossings | listed, synchronized, bounded in the routed delays | against the shorter of the two periods: worst 4.18 ns of 8.00 ns (tap_rxc[5] to clk_core, seed 23), 3.72 ns of 10.67 ns (clk_core to qspi_sck, seed 37), 2.80 ns of 16.00 ns (qspi_cs_n to qspi_sck, seed 1) | met |
| Coverage | at least 90 % of the RTL's lines, and the check fails below it | 95.9 % of 1,772 lines over rtl/ in the short and full sets; tests/cases/coverage/below.info fails the check in CI | met |
| Netlist | the tests on the synthesized netlist | 9 of 9 on the synth_ecp5 netlist in pins-only mode | met |
| Table netlist | every table test on dedup_table's own netlist | 10 of 10 (`make table-netlist`); two planted bank faults each fail it | met |
| Burst contract | lane and egress sides | formal/burst 9 of 9 and formal/egress 9 of 9 in CI | met |
| Equivalence | the changes that the documents call equal | `make equiv` 8 of 8, each planted fault fails | met |
| Register table and library | generated tables and header, library host tests | `make regmap` 86 passed, seven planted mismatches fail; `make firmware` 466 checks, seven planted faults fail | met |
| Four-state run | no unknown control output after reset (Icarus) | 2 of 2 in CI (idle inputs, lane 0's first frame) | met |
| Bitstream | packs | ecppack packed seed 1; 40 receive inputs at 39 delay taps read back | met |
| Flash image | master SPI boot, identifiable over JTAG | jolof_flash.bit: quad SPI, 62.0 MHz master clock, USERCODE 0x4A440104, read back by ecpunpack | met |
| Receive port out of context | a third above its clock | rxc 198.14 to 204.46 MHz beside its pins and 182.72 to 211.60 MHz far from them against 167; 465 COMB (460 at 02cf70e) | met |
| Control unit out of context | a third above its clock | clk 128.72 to 131.41 MHz against 125, qspi_sck 96.26 to 105.98 MHz against 33.3; 2,870 COMB, 2,753 flip-flops (2,881 and 2,752 at b609309); run by `flow/ooc/run control` from a working tree with this RTL, outside `make release` | met |
| Murphi models | the bank pipeline and the frame messages | 13 of 13 | met |
| Full and release sets | full-length runs in Verilator | line_rate_long, retire, frame_sizes, frame_sizes_min_gap, the five long burst tests, the two MDIO sweeps, full_load and full_load_blanks pass, with the accounting identities | met |

## The mends

Each fault has a top-level test that failed on the RTL before its mend and passes after
it, and each mend was reviewed apart from its writing (doc/design_review.rst, RM-1 to
RM-6). The review found one more fault in the partial-frame count (RM-6), which was
fixed before this release and whose simulation became tb/unit/loss.

| Fault | Mend | Test, failing before |
|---|---|---|
| A lane stays dead after a reset during which its RXC made no edge | crossing_reset holds its request until the other side is seen in reset (cbc92aa) | core_reset_stopped: lane 2 CNT_RX_GOOD 0 of 4 |
| A board reset inside a QSPI transaction writes a register | a flop set by the board reset and cleared by the next fall of CS_N holds the transaction state cleared (bfc4d6d, 3176079) | qspi_board_reset: 28 errors, SCRATCH written |
| A core reset cuts an MDIO frame at a PHY | the master's frame state is reset by the board reset alone (472039d) | mdio_reset_write: PHY register 0x1FFF, 0x00FF, 0x0007; mdio_reset_poll: port 0 up after 382.73 us |
| A stop in a frame's first five edges leaves it uncounted | the port reports bursts not yet written, the lane counts them at the loss (8d7e6b3, 96c1051) | partial_stop: CNT_PARTIAL 0 on taps 1 to 4 |
| The parser reads unreset state at word 0 | word 0 kept out of the ip_end match (0f6d1ca) | four-state first frame: lane 0's probe unknown |

## Place and route

| Seed | 1 (committed) | 11 | 23 | 37 |
|---|---|---|---|---|
| clk_core (MHz, target 93.75) | 100.81 | 101.98 | 98.30 | 102.53 |
| clk_tx (MHz, target 125) | 138.50 | 149.19 | 140.33 | 142.88 |
| qspi_sck (MHz, target 25) | 101.71 | 100.77 | 105.69 | 103.20 |
| lowest tap_rxc (MHz, target 125) | 178.03 (7) | 189.04 (7) | 175.19 (7) | 182.25 (3) |
| Hold violations | 0 | 0 | 0 | 0 |
| Placed wire estimate (thousands) | 367.3 | 364.1 | 366.8 | 379.3 |
| Routing (min) | 7.7 | 7.7 | 8.4 | 8.5 |
| nextpnr in all (min) | 15.0 | 15.3 | 16.5 | 16.1 |

Utilization on seed 1: 50,578 TRELLIS_COMB of 83,640 (60 %), 39,670 flip-flops, 117 of
208 DP16KD, 11 DCCA, 89 I/O, no multipliers. The worst core path on every seed runs from
a lane's clock-loss flop through its intake decode across the lane into its range
logic, 9.76 to 10.17 ns against 10.67 ns, most of it routing (known issue 38). Two full
runs before the release found that path at 10.12 to 10.77 ns with the pulse formed
behind two flops, which missed clk_core on one seed, and decided the registered pulse
(runs/full-b7b31d3.md).

    seed 23: clk-to-q 0.40 0.40 Source taps[2].lane.clock_lost_TRELLIS_FF_Q.Q
             ...      to taps[2].lane.blanker.position[0]_TRELLIS_FF_Q_9.CE, 10.17 ns, 8.52 ns routing

![placement of seed 1 of e620899](release-1.4-seed1.png)

Lanes red, receive ports light red, table blue, egress green, transmit ports light
green, control purple, block RAMs outlined. doc/floorplan.rst gives this placement's
tables (As placed).

## Before and after

| Figure | Release 1.3 (02cf70e) | Release 1.4 (e620899) |
|---|---|---|
| Whole image TRELLIS_COMB | 50,336 | 50,578 |
| Whole image flip-flops | 39,526 | 39,670 |
| DP16KD, DCCA, I/O | 117, 11, 89 | 117, 11, 89 |
| clk_core MHz, seeds 1, 11, 23, 37 | 110.18, 108.21, 108.80, 108.14 | 100.81, 101.98, 98.30, 102.53 |
| clk_tx MHz | 159.74, 162.18, 134.14, 144.65 | 138.50, 149.19, 140.33, 142.88 |
| lowest tap_rxc MHz | 166.81, 183.62, 183.12, 172.44 | 178.03, 189.04, 175.19, 182.25 |
| Worst crossing, bound | 3.10 ns of 8 ns (destination period) | 4.18 ns of 8 ns (shorter period) |
| Receive port COMB out of context | 460 | 465 |
| tap_lane COMB, flip-flops out of context | 2,972, 1,446 | 2,997, 1,455 |
| Coverage | 96.0 % of 1,749 lines | 95.9 % of 1,772 lines |
| Top-level short set | 43 tests | 54 tests |
| Top-level bench build | about 2 minutes | 130 s on a quiet machine |

## Runs that failed

The first release run, at 96c1051, was stopped after 25 minutes, while gcc still
compiled one file of the top-level bench: the process that dispatched every test had
become one C++ function of 318,493 lines. fbab7f7 dispatches the tests from eight
processes, and the bench builds in 130 s. The second run, at fbab7f7, passed CI and the
four seeds, but `make ooc-release` stopped rx_port_far on every seed, because its
wrapper still expected 39 ring flip-flops where the port's new two-bit output adds two:

    RuntimeError: expected 10 capture and 39 ring flip-flops, found 10 and 41

It was stopped during the table's netlist run. e620899 fixes the count, and its run is
the one recorded here. fbab7f7 and e620899 have the same RTL and flow scripts apart from
that wrapper. Their timing reports are equal line for line apart from nextpnr's run
times, and the placed wire estimates are equal.

## CI on a clean clone

`bash .ci/run` ran on a clean clone of 33d651d, which differs from e620899 in documents
only, with an empty HOME and only PATH kept. It passed 13 of 13 stages in 794 s
(13.2 minutes), sharing the machine with the release run's table netlist test and, for
its last minutes, its Murphi models. Release 1.3's documents head took 16.0 minutes on
an idle machine; the top-level bench's build, not its tests, had grown, and now takes
130 s again. The stages were not timed one by one.

## Failed or not run

Not run: router2, any timing corner other than nextpnr's one, hold beyond what nextpnr
reports, the table, the egress and the transmit ports out of context (their RTL did not
change since release 1.0, apart from the tool ports' reset flops and the crossing reset
they share), the new reset, MDIO, QSPI and partial-frame tests in the pins-only netlist
mode (they watch signals inside the design), a top-level run from random power-up
contents (known issue 47), and a check that the flash image boots a device. The data
sheet, RGMII, flash, mode strap and QSPI master figures are assumed, not measured. Every
known issue of the README stays open with its reason.