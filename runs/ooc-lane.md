# Lane out of context

Lane sources of commit d639cb9. Command: `flow/ooc_lane/run`, which synthesizes with `synth_ecp5
-nowidelut` and places and routes with `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --placer static`, seeds side by side.

The signature loop (the 32-bit CRC-64 update and the closer that folds in the length
word) was timed alone against 125 MHz, a third above the 93.75 MHz core clock. The whole
lane was timed against 93.75 MHz.

| Block | Seed | Target (MHz) | Fmax (MHz) | LUT4 | FF | Runtime (s) |
|---|---|---|---|---|---|---|
| signature loop | 1 | 125.00 | 187.58 | 728 | 334 | 30 |
| signature loop | 2 | 125.00 | 195.54 | 728 | 334 | 30 |
| signature loop | 3 | 125.00 | 195.24 | 728 | 334 | 31 |
| whole lane | 1 | 93.75 | 118.50 | 2,505 | 1,218 | 51 |
| whole lane | 2 | 93.75 | 119.08 | 2,505 | 1,218 | 52 |

The first signature loop, written as the bit-serial recurrence, reached 95.4 MHz with
1,002 LUTs. Writing each next-state bit as one flat XOR of state and data bits gave
171 MHz, and clearing the state through the flip-flop reset instead of a mux gave the
figures above. The loop is four LUT levels deep.

Signature loop, seed 1 (excerpt):

    clk-to-q  0.40  0.40 Source data_q_TRELLIS_FF_Q_5.Q
     routing  1.14  2.29 Net signature.engine_next_LUT4_Z_14_A_LUT4_Z_D[2] (57,65) -> (55,63)
     routing  1.02  5.03 Net signature.closer_next_LUT4_Z_33_D[3] (55,62) -> (50,59)
       setup  0.00  5.33 Source signature.alternate_TRELLIS_FF_Q_6.DI
    1.29 ns logic, 4.04 ns routing

The whole lane's worst path runs from a reader's frame-list entry pointer through the
frame-list read into the reader's registers (8.44 ns, 2.36 ns logic). At 118.5 MHz it
has 26 % in hand over 93.75 MHz, short of the third that a full device is expected to
take back, so it is the lane path to watch in the full-size run.
