# Release 1.3

Release 1.3 is commit 02cf70e. Its design is that of release 1.2 (3c39e54) with the ID
register at minor version 3 and the receive MAC's write-side guard, in which a burst of
RX_DV one byte long writes its error word alone (d226814), so that no input at a tap's
pins can overrun the crossing FIFO. It adds the tests of any input at a tap's pins, the
proof of the egress side of the burst contract, the register table with its generated C
header and document tables, and the board controller library with its host tests, its
test against the RTL and the firmware guide. `make release` ran on a clean clone of it,
with build/ empty, an empty HOME and only PATH kept from the environment, at nice 10, in
59.0 minutes: CI 866 s, then the four seeds, the netlist tests, the full and release
sets, coverage, tap_lane and the receive port out of context, the equivalence proofs,
the table's netlist run with its planted faults and the receive guard's planted fault
side by side in 2,131 s, the bitstream and flash image 20 s, the timing summary 3 s, the
Murphi models 297 s and the model's miss-rate cases 225 s. Every stage passed and
scripts/release_summary.py found every section. Tools: Yosys 0.69 (`synth_ecp5
-nowidelut`, one thread), nextpnr-ecp5 0.11.1 (`--placer static --router router1`,
flow/globals.py at pre-place, no allow-fail or allow-unconstrained option), ecppack and
ecpunpack, Verilator 5.046, Icarus Verilog 13, gcc 12.4, SBY with Yices and abc, Rumur.

## Sign-off

| Item | Requirement | Release 1.3 (02cf70e) | State |
|---|---|---|---|
| CI | lint, self-checking top level against the model, synthesis, pack | 13 of 13 stages; register table (3 outputs, 83 package constants), library host tests (466 checks), lint, model tests (7 files, 171,708 checks), unit benches (lane 55,832, MAC 288, egress 305, control 4,527 checks, table 22 tests), top-level short set 43 of 43, four-state run, five sby proofs, synthesis, pack | met |
| Planted faults | at least three, one in constraints or flow settings, the table only gains rows | 5 of 5 caught | met |
| Lane growth | tap_lane COMB at most 1.10 times release 1.0, a third above the core clock | 2,972 COMB, 1.086 times 2,737; 138.81, 142.31 and 129.27 MHz against 125 (lane RTL unchanged since 64c445a) | met |
| Same pinout | every pin, bank and standard of the LPF unchanged | `git diff 3d3278c 02cf70e -- constraints/pinplan.csv constraints/jolof.lpf` is empty | met |
| Rates at full length | eight taps of back-to-back 64-byte frames, 11.9 Mpps, lose nothing before the duplicate check | full_load and full_load_blanks: 35,712 frames in 3,000.5 us (11.902 Mframes/s), all probed, 0 lost, 17,856 duplicates | met |
| Frame sizes at line rate | every boundary length, the standard gap and the MAC's shortest gap and preamble | frame_sizes: 64 bytes at 11.899 Mframes/s for 1 ms, then 65 to 71, 127 to 129, 255 to 257, 1,518, 1,522, 2,000 bytes and a mix; frame_sizes_min_gap: 64 bytes at 15.144 Mframes/s, then the same lengths; 0 lost in both, crossing FIFO at most 2 and 3 words | met in simulation |
| Any input at a tap's pins | every loss counted by its cause, no other lane loses or stalls, the lane forwards again after good input returns | burst_single_long (single and short bursts at the one-byte gap, 200 us), burst_gaps_long (gaps of 1 to 12 bytes, full preamble and SFD alone), burst_errors_long (RX_ER in gap bytes and in frames), burst_random_long (1.03 ms, seed 1) on taps 1 and 6 beside six loaded taps, and their short forms in CI: identities exact, every frame of the loaded taps probed, FIFO_OVERRUN 0, crossing FIFO at most 4 words held and 5 counted by the write side against the specification's 5 and 9, the first good frame after the last bad input left its port in every test | met in simulation |
| Receive guard's planted fault | a fault in the guard fails a test | `make guard-fault`: burst_single on a copy that writes the one-byte mark again fails with 998 FIFO overruns on lane 1; the MAC testbench's short-burst tests fail on the same copy in CI | met |
| Egress contest at the MAC's limits | CNT_BUFFER_FULL as derived | burst_contest, eight taps at one idle byte and the SFD alone into tool port 0: queue refusals from 90.7 us, 14 or 15 frames CNT_BUFFER_FULL a lane (117 in all) between 80.0 and 91.2 us, none after the queue filled | met in simulation |
| Added latency | under 1 us, last byte in to first byte out on an idle tool port | at most 483.5 ns in full_load and 485.7 ns in full_load_blanks, on both ports; at most 516.0 ns in frame_sizes | met |
| Miss rate | at most 1 % at full 64-byte load, 250 us window | worst case 0.589 % (upper 95 % bound 0.604 %) with copies 240 to 249 us late and 1 % duplicates | met |
| Timing at full size | every clock, hold too, on the committed seed and one of three others, all four reported | all four seeds meet every clock with no hold violation: clk_core 110.18, 108.21, 108.80, 108.14 MHz against 93.75; clk_tx 159.74, 162.18, 134.14, 144.65 MHz; lowest receive clock 166.81, 183.62, 183.12, 172.44 MHz against 125 | met |
| Global clocks | eight receive clocks and the PLL outputs on the global network | 11 of 11 clocks on primary clocks, 11 DCCAs | met |
| Pins | every port with its pin and I/O standard | 89 of 89 ports, checked against the device database and by nextpnr without allow-unconstrained; no port on the five flash pins of bank 8 | met |
| Clock crossings | listed, synchronized, bounded in the routed delays | worst 3.10 ns against 8.00 ns (clk_core to tap_rxc[5], seed 23) and 3.67 ns against 40.00 ns (clk_core to qspi_sck, seed 37) | met |
| Coverage | at least 90 % of the RTL's lines | 96.0 % of 1,749 lines over rtl/ in the short and full sets | met |
| Netlist | the tests on the synthesized netlist | 9 of 9 on the synth_ecp5 netlist in pins-only mode; build 978 s | met |
| Table netlist | every table test on dedup_table's own netlist | 10 of 10 (`make table-netlist`); two planted bank faults each fail it | met |
| Burst contract, lane side | every burst has the length and end word its request announced | formal/burst 9 of 9 in CI, five planted faults each fail | met |
| Burst contract, egress side | every queue word inside a reservation, the write ends at the word reserved last, the free count returns, mirrored bursts aligned | formal/egress 9 of 9 in CI: k-induction at the real depth of 4,096 words (prove 50 s), seven planted faults each fail their own assertion | met |
| Equivalence | the changes that the documents call equal | `make equiv` 8 of 8, each planted fault fails | met |
| Register table | one table, the C header and the interface's tables generated from it, checked against the RTL package | `make regmap` in CI: 86 passed; seven planted mismatches (an address, a counter index, a missing and an unparsed constant, an extra register, a stale header, overlapping fields) each fail | met |
| Board controller library | plain C99, -Wall -Wextra -Werror, status handling, counter rule, configuration, resets, MDIO, ID check | `make firmware` in CI: 466 host checks against a model of the register file, seven planted library faults each fail | met |
| Library against the RTL | bring-up through the QSPI pins, two lanes configured, every counter of a duplicate stream read through the library and compared | firmware (short set): bring-up, masks, window and byte ranges on lanes 2 and 5, 44 counters read by the library equal to the bench's reads and to the model; firmware_counter_fault, a copy that reads the high word first, fails with 132 errors | met in simulation |
| Four-state run | no unknown control output after reset (Icarus) | passed, in CI | met |
| Bitstream | packs | ecppack packed seed 1; 40 receive inputs at 39 delay taps read back | met |
| Flash image | master SPI boot, identifiable over JTAG | jolof_flash.bit: quad SPI, 62.0 MHz master clock, USERCODE 0x4A440103, read back by ecpunpack | met |
| Receive port out of context | a third above its clock | rxc 210.26 to 225.17 MHz beside its pins and 208.20 to 216.54 MHz far from them against 167; 460 COMB (453 at 3c39e54) | met |
| Murphi models | the bank pipeline and the frame messages | 13 of 13 | met |
| Full and release sets | full-length runs in Verilator | line_rate_long, retire, frame_sizes, frame_sizes_min_gap, the five long burst tests, full_load and full_load_blanks pass, with the accounting identities | met |

## Receive MAC guard

A burst of RX_DV one byte long used to write a WT_MARK and then its error word, so single
bytes one idle byte apart wrote one word per RXC cycle against the 0.75 that the lane
reads. On a copy of the MAC in that form burst_single overran the crossing FIFO:

    ERROR 337.080 us: counter lane 1 FIFO_OVERRUN = 998, model 0

d226814 writes the error word alone in the burst's first cycle, which knows the next
byte's RX_DV from the first capture register. The densest input is then two-byte bursts
one idle byte apart, at 2 words per 3 RXC cycles, and the specification derives a fill
of at most 5 words held and 9 counted by the write side. The longest burst test measured
4 and 5:

    bursts: tap 1 9081 bursts in 25193 receive cycles, 13346 FIFO words by the model, 0.530 words a cycle
    depth: lane 1 crossing FIFO 4 of 16 words (bound 5), 5 counted by the write side (bound 9), ..., FIFO_OVERRUN 0

The change was reviewed apart from its writing (doc/design_review.rst, RX-1 to RX-3),
which found no fault in the RTL and two texts the change made wrong. The guard's decision
reads the capture register beside the pins, so the receive port was placed and routed
out of context beside its pins and far from them. Its rxc stayed above 208 MHz against
the 167 MHz aim, and at full size the lowest receive clock rose from 153.37 to 166.81 MHz.

## Place and route

| Seed | 1 (committed) | 11 | 23 | 37 |
|---|---|---|---|---|
| clk_core (MHz, target 93.75) | 110.18 | 108.21 | 108.80 | 108.14 |
| clk_tx (MHz, target 125) | 159.74 | 162.18 | 134.14 | 144.65 |
| qspi_sck (MHz, target 25) | 103.63 | 102.65 | 102.29 | 99.25 |
| lowest tap_rxc (MHz, target 125) | 166.81 (6) | 183.62 (6) | 183.12 (2) | 172.44 (6) |
| Hold violations | 0 | 0 | 0 | 0 |
| Placed wire estimate (thousands) | 351.9 | 356.6 | 352.1 | 366.8 |
| Routing (min) | 6.8 | 6.7 | 7.1 | 6.6 |
| nextpnr in all (min) | 13.8 | 14.8 | 13.6 | 14.3 |

Utilization on seed 1: 50,336 TRELLIS_COMB of 83,640 (60 %), 39,526 flip-flops, 117 of
208 DP16KD, 11 DCCA, 89 I/O, no multipliers. nextpnr took 13.6 to 14.8 minutes a seed,
against 23.1 to 24.2 for release 1.2 on the same flow. The worst core path no longer ends
in the range logic on every seed. It does on seed 1, at the clock enable of a range
flag, and on the others it ends in the lane's frame list, the egress's reservation and
the counter memory:

    seed 1:  clk-to-q 0.40  0.40 Source taps[5].lane.in_word_TRELLIS_FF_Q_11.Q
             ...      to taps[5].lane.blanker.position[1]_TRELLIS_FF_Q_9.CE, 9.08 ns, 7.42 ns routing
    seed 23: egress_unit.wait_in_TRELLIS_FF_Q_14 -> egress_unit.ports[0].reserved_last_TRELLIS_FF_Q_8.DI, 9.19 ns
    seed 37: control_unit.statistics.count_rom.0.0 -> control_unit.statistics.memory.0.1, 9.25 ns

![placement of seed 1 of 02cf70e](release-1.3-seed1.png)

Lanes red, receive ports light red, table blue, egress green, transmit ports light
green, control purple, block RAMs outlined. doc/floorplan.rst gives this placement's
tables (As placed).

## Before and after

| Figure | Release 1.2 (3c39e54) | Release 1.3 (02cf70e) |
|---|---|---|
| Whole image TRELLIS_COMB | 50,210 | 50,336 |
| Whole image flip-flops | 39,526 | 39,526 |
| DP16KD, DCCA, I/O | 117, 11, 89 | 117, 11, 89 |
| clk_core MHz, seeds 1, 11, 23, 37 | 108.98, 110.16, 109.53, 101.31 | 110.18, 108.21, 108.80, 108.14 |
| clk_tx MHz | 161.32, 165.89, 160.03, 146.07 | 159.74, 162.18, 134.14, 144.65 |
| qspi_sck MHz | 112.74, 105.57, 106.00, 107.62 | 103.63, 102.65, 102.29, 99.25 |
| lowest tap_rxc MHz | 172.27, 167.25, 153.37, 171.59 | 166.81, 183.62, 183.12, 172.44 |
| Worst crossing against 8 ns | 2.98 ns | 3.10 ns |
| Receive port COMB out of context | 453 | 460 |
| Coverage | 95.6 % of 1,745 lines | 96.0 % of 1,749 lines |
| Top-level short set | 37 tests | 43 tests |
| CI stages | 11 | 13 |
| sby proofs in CI | 4 | 5 |

## CI on a clean clone

`bash .ci/run` ran on a clean clone of f5474cd, which differs from 02cf70e in documents
only, with an empty HOME and only PATH kept, on an otherwise idle machine. It passed 13
of 13 stages in 16.0 minutes, against 10.4 minutes for release 1.2's documents head
(0d38fff). The top-level bench now links the library and runs six more tests, and
CI gained two stages and a fifth proof. The stages were not timed one by one.

## Failed or not run

Nothing failed in this run. Not run: router2, any timing corner other than nextpnr's
one, hold beyond what nextpnr reports, the units other than tap_lane and the receive
port out of context (their RTL did not change since release 1.0, apart from the tool
ports' reset flops, which sit in jolof_top), the burst tests and the firmware test in
the pins-only netlist mode (they watch signals inside the design), the library's retry
rule against the RTL, and a check that the flash image boots a device. The data sheet,
RGMII, flash and mode strap figures are assumed, not measured. Every known issue of the
README stays open with its reason.
