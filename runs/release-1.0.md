# Release 1.0

Release 1.0 is commit 3d3278c. `make release` ran once on a clean clone of it, with
build/ empty, an empty HOME and only PATH kept from the environment, at nice 5, in
47.9 minutes: CI 794 s, then the four seeds, the netlist tests, the full and release
sets, coverage and the lane out of context side by side in 1,644 s, the bitstream 6 s,
the timing summary 5 s and the Murphi models 422 s. Every stage passed and
scripts/release_summary.py found every section. The miss-rate runs of the reference
model (`make -C model missrate`), which the release target of 3d3278c does not include,
were run by hand on the same clone while the seeds ran. Tools: Yosys 0.69
(`synth_ecp5 -nowidelut`, one thread), nextpnr-ecp5 0.11.1 (`--placer static --router
router1`, flow/globals.py at pre-place, no allow-fail or allow-unconstrained option),
ecppack, Verilator 5.046, Icarus Verilog 13, SBY 0.68 with Yices and abc, Rumur.

## Sign-off

| Item | Requirement | Release 1.0 (3d3278c) | State |
|---|---|---|---|
| CI | lint, self-checking top level against the model, synthesis, pack | 11 of 11 stages; lint, model tests (126,139 checks), unit benches (lane 11,662, MAC 230, egress 305, control 3,896 checks, table 17 tests), top-level short set 31 of 31, four-state run, three sby proofs, synthesis, pack | met |
| Planted faults | at least three, one in constraints or flow settings | 4 of 4 caught (three RTL lines, one constraint line) | met |
| Rates at full length | eight taps of back-to-back 64-byte frames, 11.9 Mpps, lose nothing before the duplicate check | full_load: 35,712 frames in 3,000.5 us (11.902 Mframes/s), all probed, 0 lost, 17,856 duplicates | met |
| Added latency | under 1 us, last byte in to first byte out on an idle tool port | at most 483.5 ns in full_load, 487.6 ns in latency_mirror (both ports start together); at most 573.4 ns in reader_turns, on ports that a hold or another lane's burst keeps busy | met |
| Miss rate | at most 1 % at full 64-byte load, 250 us window | worst case 0.589 % (upper 95 % bound 0.604 %) with copies 240 to 249 us late and 1 % duplicates | met |
| Timing at full size | every clock, hold too, on the committed seed and one of three others, all four reported | all four seeds meet every clock with no hold violation: clk_core 108.59, 114.81, 112.08, 110.71 MHz against 93.75; lowest receive clock 191.46, 175.53, 189.79, 188.68 MHz against 125 | met |
| Global clocks | eight receive clocks and the PLL outputs on the global network | 11 of 11 clocks on primary clocks, 11 DCCAs | met |
| Pins | every port with its pin and I/O standard | 89 of 89 ports, checked against the device database and by nextpnr without allow-unconstrained | met |
| Clock crossings | listed, synchronized, bounded in the routed delays | 21 crossing lines a seed, worst 3.57 ns against 8.00 ns (clk_core to tap_rxc[3], seed 1); per-pair table in the specification, Clocks | met |
| I/O budgets | each external interface, assumed figures marked | receive and transmit RGMII, QSPI output and input, MDIO, in the specification and the interface manual | met, on assumed figures |
| Coverage | at least 90 % of the RTL's lines | 95.5 % of 1,680 lines over rtl/ in the short and full sets (33 tests) | met |
| Netlist | smoke test passes on the synthesized netlist | 8 of 8 on the synth_ecp5 netlist: smoke, errors, registers, mdio, latency_mirror, dup_masks, dup_window, dup_evict; build 1,079 s | met |
| Four-state run | no unknown control output after reset (Icarus) | passed, in CI | met |
| Bitstream | packs | ecppack packed seed 1; 40 receive inputs at 39 delay taps read back | met |
| Murphi models | the bank pipeline and the frame messages | 13 of 13: both models pass, each of 8 one-rule variants gives its counterexample; bank_sweep 148 s | met |
| Proofs | request-bus bound, grant bound, core reset | formal/share 2 of 2, formal/grant 10 of 10, formal/reset 3 of 3 | met |
| Full and release sets | full-length runs in Verilator | line_rate_long, retire and full_load pass, with the accounting identities | met |
| Hand-off | pin and bank plan, clock and reset plan, floorplan, interface with requests that meet | doc/pins.rst, doc/specification.rst (Clocks, Resets, crossing list), doc/floorplan.rst, doc/interface.rst | met, see below |

## Place and route

| Seed | 1 (committed) | 11 | 23 | 37 |
|---|---|---|---|---|
| clk_core (MHz, target 93.75) | 108.59 | 114.81 | 112.08 | 110.71 |
| clk_tx (MHz, target 125) | 165.84 | 170.18 | 154.37 | 147.89 |
| qspi_sck (MHz, target 25) | 103.99 | 103.78 | 103.71 | 114.13 |
| lowest tap_rxc (MHz, target 125) | 191.46 (0) | 175.53 (3) | 189.79 (4) | 188.68 (5) |
| Hold violations | 0 | 0 | 0 | 0 |
| Placement, routing (min) | 7.9, 12.9 | 7.1, 13.2 | 6.8, 14.3 | 8.3, 12.5 |
| nextpnr in all (min) | 26.2 | 25.9 | 26.7 | 26.8 |

Utilization on seed 1: 47,724 TRELLIS_COMB of 83,640 (57 %), 37,736 flip-flops, 117 of
208 DP16KD, 11 DCCA, 89 I/O, 52 IOLOGIC, no multipliers. The worst core paths end in
the register file's write mask (seed 1, 9.21 ns, from the request data through the
link poller's host flag), in the egress round robin from its registered waits (seeds 11
and 23, 8.71 and 8.92 ns) and in a queue output word's enable from `rst_core` (seed 37,
9.03 ns, 7.38 ns of it routing).

    seed 1: clk-to-q  0.40  0.40 Source control_unit.registers.data_TRELLIS_FF_Q_22.Q
            setup     0.00  9.21 Source control_unit.registers.write_mask_TRELLIS_FF_Q_6.DI
            2.44 ns logic, 6.77 ns routing
    seed 23: clk-to-q 0.40  0.40 Source egress_unit.wait_in_TRELLIS_FF_Q_14.Q
             setup    0.00  8.92 Source egress_unit.ports[0].reserved_last_TRELLIS_FF_Q.DI
             2.70 ns logic, 6.22 ns routing

On the committed seed the receive ports' cells lie at median columns 11 to 34 on the
left side (tap 3 from column 3 to 48) and 103 to 119 on the right. With the MAC's
decoded bits in the second capture register, no receive clock falls below 175 MHz.

![placement of seed 1 of 3d3278c](release-1.0-seed1.png)

Lanes red, receive ports light red, table blue, egress green, transmit ports light
green, control purple, block RAMs outlined.

## Runs before the release

The RTL of the release was placed twice before it. A trial merge of the egress wait
rule (2175401) and the receive port's plain second register (776f9dd), with
`make -j2 full`, met every clock on all four seeds (clk_core 105.52 to 109.37 MHz), but
its lowest receive clock was 127.49 MHz (tap 3, seed 11): the placer set the second
register beside the pins again, and the path from it ran 1.76 ns across to six levels
of decode into the MAC's `fill` reset. f5535ef therefore also registers RX_DV, RX_ER
and the preamble and SFD compares in the second register, and seeds 1, 23 and 37 of it
gave lowest receive clocks of 171.91, 175.13 and 172.62 MHz (runs/ooc-units.md,
Receive port far from its pins). The trial merge commit is not on main.

## Lane out of context

`make ooc-lane` (flow/ooc/run lane, seeds 1 to 3, 125 MHz, a third above the core
clock) gives the base for the next change's growth limit.

| Unit | COMB | FF | EBR | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| tap_lane, 3d3278c | 2,737 | 1,317 | 4 | 130.92 | 128.77 | 133.89 |

The counts are nextpnr's, without the ring registers of the wrapper (245 FF).

## Every unit out of context

After the release run, `flow/ooc/run` ran every unit on seeds 1 to 3 on the same clone
(`OOC_BUILD=build/ooc-all`), each against a third above its clock. Every unit meets.

| Unit | Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | COMB | FF | EBR |
|---|---|---|---|---|---|---|---|---|
| table | clk | 125 | 136.89 | 134.61 | 135.81 | 17,709 | 21,032 | 64 |
| lane | clk | 125 | 130.92 | 128.77 | 133.89 | 2,737 | 1,317 | 4 |
| rx_port | rxc | 167 | 218.01 | 216.12 | 207.60 | 453 | 294 | 0 |
| rx_port, far | rxc | 167 | 204.67 | 184.30 | 214.87 | 453 | 294 | 0 |
| tx_port | clk_tx | 167 | 195.12 | 195.12 | 195.12 | 340 | 290 | 1 |
| egress | clk | 125 | 147.84 | 145.79 | 138.20 | 1,816 | 1,300 | 16 |
| control | clk | 125 | 131.60 | 128.82 | 132.59 | 2,117 | 1,996 | 3 |
| control | qspi_sck | 33.3 | 101.90 | 111.98 | 119.79 | 2,117 | 1,996 | 3 |

The ports' core-side clocks meet 125 MHz with 142.76 MHz or more. The egress runs with
its queue RAMs fixed on the egress region's two block RAM rows (flow/ooc/egress.py).

## Miss rate

`make -C model missrate` on the clone of 3d3278c, four cases at full 64-byte load with a
250 us window (runs/missrate.md describes them):

| Case | Miss rate | 95 % interval |
|---|---|---|
| copies 240 to 249 us late, 1 % duplicates | 0.5893 % | 0.5751 to 0.6036 % |
| copies 0 to 250 us late, 1 % duplicates | 0.1369 % | 0.1316 to 0.1421 % |
| copies 240 to 249 us late, half duplicates | 0.2325 % | 0.2260 to 0.2389 % |
| copies 0 to 250 us late, half duplicates | 0.0177 % | 0.0161 to 0.0192 % |

## Hand-off documents

The pin table, the clock and reset plan, the crossing list, the I/O budgets, the
floorplan and the interface manual's requests that meet were checked against the RTL as
it stood at e40a967, before the egress and receive-port changes: by regenerating doc/pins.rst, by
checking every pin, bank and standard in the device database, by reading the RTL for
every register, crossing and reset, and by two small simulations of the register file
for the counter-read and EVENTS outcomes. The changes that followed add one internal
lane-to-egress signal and a register stage inside the receive port, and no port, pin,
clock, crossing or register; their own sections (Egress, receive path, added latency,
the internal formats and the requests that meet) were written with them. The crossing
table of the specification now holds this run's routed figures. The floorplan's region
table passes `make floorplan` on the netlist of 31eccbe and was not checked again on
this netlist, since regions are not applied (README, known issues).

## Failed or not run

Nothing failed. Not run: router2, any timing corner other than nextpnr's one, hold
beyond what nextpnr reports, the floorplan check on this netlist, the miss-rate runs
inside the release target, and equivalence checks of the egress and receive changes in
the repository. The data sheet and RGMII figures of the I/O budgets are assumed, not
measured. Every known issue of the README stays open with its reason.
