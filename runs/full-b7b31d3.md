# Full-size runs after the reset and clock-stop mends

Two runs of `make synth` and `make seeds` in a working tree, with the tools and options
of release 1.3 (Yosys 0.69 `synth_ecp5 -nowidelut` on one thread, nextpnr-ecp5 0.11.1
`--placer static --router router1` with flow/globals.py at pre-place, seeds 1, 11, 23
and 37 side by side, no allow-fail or allow-unconstrained option), on a machine shared
with three testbench builds. They checked the mends before the release run, and the
first one decided a change.

- The first run took the RTL of the merges up to f08ca3c: the reset handshake held
  until seen, the QSPI slave's cut-transaction flop, the MDIO master on the board reset
  alone, the parser's word 0, and the count of bursts not yet written into the
  crossing FIFO with the lane's use of it.
- The second took b7b31d3, which loads the lane's clock-loss pulse into a flop from
  `in_clk_ok && !clk_ok` instead of forming it from two flops behind it. The two forms
  are equal at every edge, reset included.

## Result

| Clock | Target (MHz) | 02cf70e, seed 1 | f08ca3c seed 1 | 11 | 23 | 37 | b7b31d3 seed 1 | 11 | 23 | 37 |
|---|---|---|---|---|---|---|---|---|---|---|
| clk_core | 93.75 | 110.18 | 94.03 | 98.80 | **92.89** | 97.83 | 105.57 | 94.85 | 107.22 | 106.59 |
| clk_tx | 125 | 159.74 | 140.83 | 148.41 | 163.67 | 162.58 | 168.18 | 161.92 | 143.14 | 165.40 |
| qspi_sck | 25 | 103.63 | 89.67 | 96.62 | 113.90 | 96.01 | 94.75 | 105.46 | 103.99 | 102.71 |
| tap_rxc, lowest | 125 | 166.81 | 174.19 | 177.27 | 178.86 | 175.69 | 190.19 | 186.19 | 171.09 | 176.96 |
| Hold violations | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| nextpnr (min) | | 13.8 | 15.0 | 14.2 | 15.0 | 15.4 | 13.2 | 12.4 | 12.5 | 12.7 |

On f08ca3c seed 23 missed clk_core by 0.9 % and the other three seeds met it with
0.3 % to 5.4 % to spare, against 15 % to 18 % in release 1.3. On b7b31d3 every seed meets
every clock. Every crossing is inside the shorter period of its two clocks: at most
4.21 ns (f08ca3c) and 4.27 ns (b7b31d3) of 8 ns, from a receive clock into clk_core,
and 2.00 to 2.41 ns of 16 ns from the CS_N-clocked flop into qspi_sck.

## Worst core paths

On all four seeds of f08ca3c the worst clk_core path started at the lane's
`clk_ok_before` or `in_clk_ok`, went through the AND that forms `clock_lost`, crossed the
lane into its intake decode and ended at the start or advance enable of the range logic
(`blanker.started`, `blanker.ended`, `blanker.position`), 10.12 to 10.77 ns against
10.67 ns. `clock_lost` now also drives the count of unwritten bursts and what the lane
owes, and on seed 23 the lane's cells spread over 44 rows:

    routing  2.37  3.42 Net taps[3].lane.clock_lost (54,15) -> (56,55)
    routing  1.66  5.92 Net taps[3].lane.in_valid_LUT4_B_C[2] (56,55) -> (34,52)
    routing  2.90  9.00 Net taps[3].lane.short_words_TRELLIS_FF_Q_CE_LUT4_Z_C[2] (34,52) -> (29,11)
    setup    0.00 10.77 Source taps[3].lane.blanker.position[0]_TRELLIS_FF_Q_10.CE

With `clock_lost` from a flop the same path loses a LUT level and its local route. On
b7b31d3 seed 11 it is still the worst path, now 10.54 ns from the flop, with 2.38 ns
from lane 7's input registers at row 18 to its decode at row 63 and 2.29 ns back to the
range logic at row 19. The other seeds' worst core paths, 9.33 to 9.47 ns, also end in
the range logic, from `clock_lost` on seed 1 and from the lane's input word on seeds 23
and 37. The lane's cells are not held together (known issue 2), so this path depends on
where the placer spreads a lane.

## Not run

The netlist tests, the bitstream and the long simulations were not run on these
netlists. The release run that followed took 96c1051, which adds two flops a lane for
the fix of design review RM-6.
