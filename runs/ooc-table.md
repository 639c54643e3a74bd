# Table bank out of context

One `table_bank` with its compare loop and eight EBRs, sources of commit 34a3a93.
Command: `flow/ooc_table/run`, which synthesizes with `synth_ecp5 -nowidelut`, simulates
the synthesized bank netlist against the bank testbench, and places and routes with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static` against
125 MHz, a third above the 93.75 MHz core clock, seeds side by side. Synthesis gives
1,065 LUT4, 355 CCU2C, 2,212 FFs and 8 DP16KD.

| Router | Seed | Fmax (MHz) | COMB | FF | EBR | Runtime (s) |
|---|---|---|---|---|---|---|
| router1 | 1 | 148.74 | 1,889 | 2,212 | 8 | 112 |
| router1 | 2 | 147.51 | 1,889 | 2,212 | 8 | 112 |
| router1 | 3 | 148.08 | 1,889 | 2,212 | 8 | 113 |
| router2 | 1 | 119.29 | 1,889 | 2,212 | 8 | 74 |
| router2 | 2 | 101.50 | 1,889 | 2,212 | 8 | 94 |
| router2 | 3 | 103.71 | 1,889 | 2,212 | 8 | 88 |
| router2 --tmg-ripup | 1 | 124.73 | 1,889 | 2,212 | 8 | 89 |
| router2 --tmg-ripup | 2 | 124.73 | 1,889 | 2,212 | 8 | 112 |
| router2 --tmg-ripup | 3 | 124.97 | 1,889 | 2,212 | 8 | 97 |

The first bank, written as plain RTL, reached 79.2 and 74.3 MHz (router2, seeds 1 and 2)
with a 13.45 ns path of nine LUT levels and 11.6 ns of routing, one 4.1 ns net of it
being the replace select fanning out to all 276 bits of R. Four changes brought it to
the figures above:

| Change | Fmax, router2 seeds 1 / 2 (MHz) |
|---|---|
| plain RTL | 79.2 / 74.3 |
| tag, valid and window compares in CCU2C carry chains, the forwarding OR folded into the chain LUTs, each op's own insert carried beside the bucket so the loop drives four flags instead of 276 bits; victim and insert as an AND chain | 95.0 / 98.2 |
| same-bucket match flags a cycle ahead, with separate copies for the data path | 107.3 / 110.7 |
| stamp compares a cycle ahead on the RAM word, RAM read zeroed through its reset when a forward applies | 109.3 / 110.6 (router1 145.7) |

With router1, seeds 1 and 2 end on the RAM read (DP16KD clock-to-output 4.10 ns, a
1.41 ns route into a stamp-compare chain, 6.72 ns in all). Seed 3 ends on the loop,
6.75 ns: register to tag chain (1.08 ns of route), tag chain to insert chain (1.60 ns),
insert chain to register (0.87 ns).

Not met: the bank takes 1,889 LUTs against the estimate of about 1,250 per bank, and
router2 misses 125 MHz on every seed. The full-size flow therefore routes with router1.
Not run here: the eight-bank table placed together, the lane-to-bank routes, and hold.
