# Floorplan check on 80f633f

The netlist was synthesized from the RTL at 80f633f by flow/synth.sh (Yosys 0.69, one
thread) in 180 s: 31,966 LUT4, 5,676 CCU2C, 39,524 TRELLIS_FF, 528 TRELLIS_DPR16X4 and
117 DP16KD. `make floorplan` packs it with nextpnr-ecp5 0.11.1 and checks the region
table in about 15 s.

## Cause

The table cut for 31eccbe failed in all eight tap regions. The lanes carry the byte-range
blanks now, and the 28-column tap bands were already at 66 to 69 % of their LUTs.

```
floorplan: region west_top needs 3864 TRELLIS_COMB of 5152 (limit 70%)
floorplan: region west_lower needs 3579 TRELLIS_COMB of 4704 (limit 70%)
floorplan: region east_upper needs 3407 TRELLIS_COMB of 4704 (limit 70%)
```

## Fix

Five full-height bands no longer fit the units (doc/floorplan.rst, Sizes), so the die is
cut in two tiers with their own columns. Control alone fills the upper centre in 12
columns, and the taps and banks of the upper tier take the columns it leaves. The
scheduler moves between block RAM rows 46 and 70, above the egress. The egress region
spans columns 53 to 71, the sites to which flow/ooc/egress.py pins the two queues. With
that region the script pins the same sites as before, and `SEEDS="1 2" flow/ooc/run
egress` gave 147.84 and 145.79 MHz, the figures of runs/ooc-units.md for those seeds.

The rectangles were chosen with a search over band edges and row cuts, run outside the
project on the region figures of this netlist. Its best cut with five full-height bands
left east lower at 70.2 % of its LUTs. `make floorplan` is the check of the table.

| Region | Before | LUTs | FFs | After | LUTs | FFs | Block RAMs |
|---|---|---|---|---|---|---|---|
| west_top | 2,2,29,26 | 3,864 of 5,152 (75.0 %) | 2,009 of 5,152 (39.0 %) | 2,2,35,25 | 3,864 of 5,984 (64.6 %) | 2,009 of 5,984 (33.6 %) | 5 of 15 |
| west_upper | 2,27,29,49 | 3,375 of 4,704 (71.7 %) | 1,718 of 4,704 (36.5 %) | 2,26,35,46 | 3,375 of 5,168 (65.3 %) | 1,718 of 5,168 (33.2 %) | 4 of 15 |
| west_lower | 2,50,29,72 | 3,579 of 4,704 (76.1 %) | 1,718 of 4,704 (36.5 %) | 2,47,31,71 | 3,579 of 5,520 (64.8 %) | 1,718 of 5,520 (31.1 %) | 4 of 13 |
| west_bottom | 2,73,29,93 | 3,360 of 4,480 (75.0 %) | 1,718 of 4,480 (38.3 %) | 2,72,31,93 | 3,360 of 5,040 (66.7 %) | 1,718 of 5,040 (34.1 %) | 4 of 13 |
| east_top | 97,2,124,27 | 3,878 of 5,376 (72.1 %) | 2,009 of 5,376 (37.4 %) | 93,2,124,26 | 3,878 of 5,888 (65.9 %) | 2,009 of 5,888 (34.1 %) | 5 of 13 |
| east_upper | 97,28,124,50 | 3,407 of 4,704 (72.4 %) | 1,718 of 4,704 (36.5 %) | 93,27,124,48 | 3,407 of 5,120 (66.5 %) | 1,718 of 5,120 (33.6 %) | 4 of 13 |
| east_lower | 97,51,124,72 | 3,370 of 4,480 (75.2 %) | 1,718 of 4,480 (38.3 %) | 94,49,124,71 | 3,370 of 5,208 (64.7 %) | 1,718 of 5,208 (33.0 %) | 4 of 12 |
| east_bottom | 97,73,124,93 | 3,369 of 4,480 (75.2 %) | 1,728 of 4,480 (38.6 %) | 94,72,124,93 | 3,369 of 5,208 (64.7 %) | 1,728 of 5,208 (33.2 %) | 4 of 12 |
| bank_0 | 30,2,52,28 | 2,005 of 4,600 (43.6 %) | 2,409 of 4,600 (52.4 %) | 36,2,58,24 | 2,005 of 3,864 (51.9 %) | 2,409 of 3,864 (62.3 %) | 8 of 10 |
| bank_1 | 74,2,96,28 | 1,995 of 4,600 (43.4 %) | 2,409 of 4,600 (52.4 %) | 71,2,92,25 | 1,995 of 3,872 (51.5 %) | 2,409 of 3,872 (62.2 %) | 8 of 10 |
| bank_2 | 30,29,52,50 | 1,990 of 3,680 (54.1 %) | 2,409 of 3,680 (65.5 %) | 36,25,58,46 | 1,990 of 3,680 (54.1 %) | 2,409 of 3,680 (65.5 %) | 8 of 10 |
| bank_3 | 74,29,96,50 | 1,996 of 3,680 (54.2 %) | 2,409 of 3,680 (65.5 %) | 71,26,92,48 | 1,996 of 3,696 (54.0 %) | 2,409 of 3,696 (65.2 %) | 8 of 10 |
| bank_4 | 30,51,52,72 | 2,086 of 3,680 (56.7 %) | 2,409 of 3,680 (65.5 %) | 32,47,52,70 | 2,086 of 3,696 (56.4 %) | 2,409 of 3,696 (65.2 %) | 8 of 9 |
| bank_5 | 74,51,96,72 | 1,994 of 3,680 (54.2 %) | 2,409 of 3,680 (65.5 %) | 72,49,93,71 | 1,994 of 3,696 (54.0 %) | 2,409 of 3,696 (65.2 %) | 8 of 10 |
| bank_6 | 30,73,52,93 | 1,995 of 3,680 (54.2 %) | 2,409 of 3,680 (65.5 %) | 32,71,52,93 | 1,995 of 3,696 (54.0 %) | 2,409 of 3,696 (65.2 %) | 8 of 9 |
| bank_7 | 74,73,96,93 | 2,006 of 3,680 (54.5 %) | 2,409 of 3,680 (65.5 %) | 72,72,93,93 | 2,006 of 3,696 (54.3 %) | 2,409 of 3,696 (65.2 %) | 8 of 10 |
| centre | 53,34,73,57 | 1,675 of 3,696 (45.3 %) | 1,770 of 3,696 (47.9 %) | 53,51,71,69 | 1,675 of 2,736 (61.2 %) | 1,770 of 2,736 (64.7 %) | 0 of 0 |
| centre_low | 53,58,73,93 | 1,653 of 5,544 (29.8 %) | 1,278 of 5,544 (23.1 %) | 53,70,71,93 | 1,653 of 3,344 (49.4 %) | 1,278 of 3,344 (38.2 %) | 16 of 16 |
| centre_top | 53,2,73,33 | 2,702 of 5,040 (53.6 %) | 2,856 of 5,040 (56.7 %) | 59,2,70,50 | 2,702 of 4,320 (62.5 %) | 2,856 of 4,320 (66.1 %) | 3 of 8 |

Boxes are x0,y0,x1,y1 in nextpnr's grid. The check now passes with west bottom the
fullest region at 66.7 % of its LUTs. Narrowing west top to column 32 made the check
fail with one error (`region west_top needs 3864 TRELLIS_COMB of 5456`). `make selftest`
passes, its floorplan lines included.

Not run: placement with the regions, which nextpnr-ecp5 0.11.1 does not finish
(doc/floorplan.rst, State), and a full-size place and route of 80f633f.
