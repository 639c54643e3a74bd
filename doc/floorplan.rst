Floorplan
=========

The LFE5U-85F has its block RAMs in rows across the die, and the I/O banks that carry
the taps sit on the left (banks 7 and 6) and right (banks 2 and 3) edges. The design
needs 117 of the 208 block RAMs: 64 for the table, 32 for the lane buffers, 16 for the
tool queues, 2 for the transmit crossing FIFOs and 3 for the statistics. The receive
crossing FIFOs are in distributed RAM (jolof-dedup specification, Clocks).

Plan
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Reason
   * - Receive ports and lanes of taps 0 to 3
     - left side, rows beside banks 7 and 6, using the row ends of the block RAM rows
       for the lane buffer
     - the receive clock domain and the lane's intake stay short, and only the probe,
       result and burst buses cross the die
   * - Receive ports and lanes of taps 4 to 7
     - right side, rows beside banks 2 and 3, row ends likewise
     - as above
   * - Table banks
     - two banks in the middle of each block RAM row, each bank's compare loop, about
       2,000 LUTs, in the slices beside its eight block RAMs
     - the forwarding loop is the closure risk, and its RAM outputs must be close
   * - Table scheduler and sweeper
     - centre of the die, between the bank rows
     - equal distance to every bank, so the equal-latency rule costs the fewest
       registers
   * - Egress and tool queues
     - centre, below the scheduler, queue RAMs on block RAM rows 70 and 82 between the
       banks
     - bursts come from both sides
   * - Transmit ports
     - left (port 0, bank 7) and right (port 1, bank 2)
     - the ODDRX1F outputs sit in the I/O tiles
   * - Control
     - top, near bank 0
     - QSPI and MDIO pins are in bank 0

The plan is not applied in place and route (State, below). The placement that the
image is closed with is given under As placed.

Register stages on the lane-to-table and table-to-lane paths are added where placement
shows them to be needed. Every bank path carries the same number of stages, so results
keep a fixed latency.

Device grid
-----------

The grid below was listed from nextpnr-ecp5 0.11.1 itself (``ctx.getBels()`` with
each bel's location and type, for ``--85k``), and the pin positions from the Trellis
database's I/O table for CABGA381. Locations are nextpnr's (x, y), with y growing
downwards, and are the coordinates of the region table.

.. list-table::
   :header-rows: 1

   * - Feature
     - Locations
     - Count
   * - Grid
     - x 0 to 126, y 0 to 95
     - 127 by 96
   * - Logic tiles (4 slices: 8 LUTs, 8 FFs, 1 RAM write slice)
     - x 2 to 124, y 2 to 93 except rows 10, 22, 34, 46, 58, 70 and 82
     - 123 columns by 85 rows, 10,455 tiles, 83,640 LUTs
   * - Block RAM (DP16KD)
     - rows 22, 46, 70 and 82, at x 4, 6, 8, 10, 13, ... in groups of four, none
       between x 65 and 68
     - 52 a row, 208
   * - Multipliers
     - rows 10, 34 and 58
     - 156, none used
   * - I/O
     - left x 0 (bank 7 rows 11 to 44, bank 6 rows 47 to 92), right x 126 (bank 2
       rows 11 to 44, bank 3 rows 47 to 92), top y 0 (bank 0 x 4 to 65, bank 1 x 69
       to 121), bottom y 95 (bank 8 x 4 to 18, bank 4 x 96 to 121)
     - 365 sites, 205 of them bonded in CABGA381

The pin plan puts every tap's pins near the middle of its side: taps 1 and 0 (and 5
and 4) on rows 38 to 44, taps 2 and 3 (and 6 and 7) on rows 47 to 53. The transmit
pins of tool port 0 are on rows 20 and 35 on the left, those of tool port 1 on rows
17 to 20 on the right, and QSPI on the top edge at x 54 to 65.

As placed
---------

The image is placed without the regions below, because nextpnr-ecp5 0.11.1 does not
legalize a placement once any cell is constrained to a region (State, below). The
placement that release 1.4 (commit e620899) was closed with, on the committed seed 1,
is therefore the one given here, and it is not the plan above.

The placer puts all eight lanes in the upper part of the die, with the buffers of lanes
0, 1, 4 and 5 on block RAM row 22, those of lanes 2, 6 and 7 on row 46 and those of lane
3 split between the two rows, and the table in the lower part. Banks 0, 1, 3, 4 and 5
are on block RAM row 82, banks 2 and 7 on row 70, and bank 6 is split between rows 46
and 70. The two tool queues share row 22 with the lanes, the queue of tool port 0 at
the left end beside its transmit pins and that of tool port 1 right of centre. Control
lies along the top edge, and the scheduler and sweeper spread over the middle of the
die. The reset flop of tool port 1 is again placed at the left, not beside its port, so
that port's bounding box spans x 22 to 121.

The lanes are not held to their own side. Their bounding boxes are 47 to 75 columns
wide, and the lanes of taps 2, 6 and 7 reach rows 72, 76 and 72. The capture registers
of taps 1, 2, 3, 6 and 7 are placed 10 to 30 columns in from the pins. These paths
belong to the receive clock domains and meet timing on every seed of the release (lowest
receive clock 175.19 MHz against 125 MHz, tap 7 on seed 23). Each lane's worst core
path, from its clock-loss flop through its intake decode to its range logic, crosses the
spread lane, and it is the worst clk_core path on every seed of the release (known issue
38).

``make placed`` writes the tables below from build/pnr/seed$(SEED)/routed.json and names
the commit checked out. ``ROUTED``, ``PLACED_COMMIT`` and ``PLACED_RELEASE`` name another
routed design, its commit and its release. They were written by ``make
placed PLACED_COMMIT=e620899 PLACED_RELEASE="release 1.4"`` with ``ROUTED`` set to
build/pnr/seed1/routed.json of the release 1.4 run. The tables of releases 1.1 (64c445a),
1.2 (3c39e54) and 1.3 (02cf70e) are in the history of floorplan_placed.rst. The script stops with an error when
the routed design is missing, when a unit has no cells, when a cell name matches no unit
or known top-level group, or when a receive port has no capture registers.

.. include:: floorplan_placed.rst

Regions
-------

The die is cut into an upper and a lower tier, and each tier into five column bands: the
taps on the outer columns, the table banks inside them and the centre units in the
middle. Every tap and bank region holds one block RAM row, and every region at least the
block RAMs its cells need. The upper tier ends at row 46 on the left, 48 on the right
and 50 in the centre, where the scheduler begins.

.. list-table::
   :header-rows: 1

   * - Band
     - Upper tier: columns, regions (rows)
     - Lower tier: columns, regions (rows)
   * - West
     - 2 to 35: tap 1 with tool port 0 (2 to 25), tap 0 (26 to 46)
     - 2 to 31: tap 2 (47 to 71), tap 3 (72 to 93)
   * - Left banks
     - 36 to 58: bank 0 (2 to 24), bank 2 (25 to 46)
     - 32 to 52: bank 4 (47 to 70), bank 6 (71 to 93)
   * - Centre
     - 59 to 70: control (2 to 50)
     - 53 to 71: scheduler, sweeper and time base (51 to 69), egress and both tool
       queues (70 to 93)
   * - Right banks
     - 71 to 92: bank 1 (2 to 25), bank 3 (26 to 48)
     - 72 to 93: bank 5 (49 to 71), bank 7 (72 to 93)
   * - East
     - 93 to 124: tap 5 with tool port 1 (2 to 26), tap 4 (27 to 48)
     - 94 to 124: tap 6 (49 to 71), tap 7 (72 to 93)

The table is constraints/floorplan.csv, one row per hierarchy scope with its region and
reason. The clock and reset unit and the few top-level gates are left free. The regions
cover 10,429 of the 10,455 logic tiles.

Sizes
-----

A region may not hold more than 70 % of its LUTs, FFs or RAM write slices, nor more
block RAMs than it has. A logic tile holds 8 LUTs and 8 FFs, so a unit with N LUTs or
FFs, whichever is larger, needs N / 5.6 tiles. The figures below come from the netlist
synthesized from the RTL at commit 80f633f, packed by ``make floorplan``.

The lanes are bound by their LUTs. A lane with its receive port has 3,360 to 3,579 and
needs 600 to 640 tiles, and taps 1 and 5 with their transmit ports have 3,864 and 3,878
and need 690 and 693. Each side's taps thus need about 2,500 tiles, 30 columns over the
85 logic rows. The banks are bound by their FFs. Each has 2,409 and needs 431 tiles,
which 22 columns by 21 rows hold at 65.2 %. Control needs 510 tiles for its 2,856 FFs
and the scheduler 317 for 1,770. The egress needs only 296 tiles but 16 block RAMs,
eight in each of rows 70 and 82, which takes 19 columns (53 to 71) in the middle of the
die, where columns 65 to 68 have no block RAM. These are the sites to which the
out-of-context egress run (flow/ooc/egress.py) pins the two queues.

The earlier cut used five bands of full height, and at these sizes they do not fit. A
tap band of 30 columns needs 86 (west) or 87 (east) logic rows of the 85 for its four
taps, and a bank band of 20 columns needs 88. Tap bands of 31 columns and bank bands of
21 leave columns 54 to 72 to the centre, with seven block RAMs a row, too few for the
egress on two rows. On three rows the egress would reach up to row 46, and control and
the scheduler would need 44 logic rows above it, where there are 41. The upper centre,
however, holds only control, which fits in 12 columns. The tiers give those columns to
the upper taps and banks.

.. list-table::
   :header-rows: 1

   * - Region
     - Columns by rows
     - LUTs
     - FFs
     - Block RAMs
   * - West top (tap 1, tool port 0)
     - 34 by 22
     - 3,864 of 5,984 (64.6 %)
     - 2,009 of 5,984
     - 5 of 15
   * - West upper (tap 0)
     - 34 by 19
     - 3,375 of 5,168 (65.3 %)
     - 1,718 of 5,168
     - 4 of 15
   * - West lower (tap 2)
     - 30 by 23
     - 3,579 of 5,520 (64.8 %)
     - 1,718 of 5,520
     - 4 of 13
   * - West bottom (tap 3)
     - 30 by 21
     - 3,360 of 5,040 (66.7 %)
     - 1,718 of 5,040
     - 4 of 13
   * - East top (tap 5, tool port 1)
     - 32 by 23
     - 3,878 of 5,888 (65.9 %)
     - 2,009 of 5,888
     - 5 of 13
   * - East upper (tap 4)
     - 32 by 20
     - 3,407 of 5,120 (66.5 %)
     - 1,718 of 5,120
     - 4 of 13
   * - East lower (tap 6)
     - 31 by 21
     - 3,370 of 5,208 (64.7 %)
     - 1,718 of 5,208
     - 4 of 12
   * - East bottom (tap 7)
     - 31 by 21
     - 3,369 of 5,208 (64.7 %)
     - 1,728 of 5,208
     - 4 of 12
   * - Bank 0
     - 23 by 21
     - 2,005 of 3,864
     - 2,409 of 3,864 (62.3 %)
     - 8 of 10
   * - Bank 1
     - 22 by 22
     - 1,995 of 3,872
     - 2,409 of 3,872 (62.2 %)
     - 8 of 10
   * - Bank 2
     - 23 by 20
     - 1,990 of 3,680
     - 2,409 of 3,680 (65.5 %)
     - 8 of 10
   * - Banks 3, 5 and 7
     - 22 by 21
     - 1,994 to 2,006 of 3,696
     - 2,409 of 3,696 (65.2 %)
     - 8 of 10
   * - Banks 4 and 6
     - 21 by 22
     - 2,086 and 1,995 of 3,696
     - 2,409 of 3,696 (65.2 %)
     - 8 of 9
   * - Scheduler (centre)
     - 19 by 18
     - 1,675 of 2,736
     - 1,770 of 2,736 (64.7 %)
     - 0 of 0
   * - Egress (centre low)
     - 19 by 22
     - 1,653 of 3,344 (49.4 %)
     - 1,278 of 3,344
     - 16 of 16
   * - Control (centre top)
     - 12 by 45
     - 2,702 of 4,320
     - 2,856 of 4,320 (66.1 %)
     - 3 of 8

The fullest region is west bottom (tap 3), which can take 168 more LUTs (5.0 %) before
the check fails. The other tap regions can take 177 to 324 more LUTs (5.2 to 8.4 %), the
banks 167 to 301 more FFs (6.9 to 12.5 %), control 168 (5.9 %) and the scheduler 145
(8.2 %). The egress has no spare block RAM in its region. At the limit the units need
9,610 of the 10,455 logic tiles (92 %), which leaves a later cut little room for larger
lanes.

The previous cut, sized on the netlist of 31eccbe, fails its check on this netlist in
every tap region, at 71.7 to 76.1 % of the LUTs.

Applying the table
------------------

``scripts/floorplan.py generate`` turns the table into a nextpnr ``--pre-place``
script, which the Makefile rebuilds from the table into build/pnr/floorplan.py and
flow/pnr.sh passes to every seed. At pre-place the script works on the packed
netlist. A cell belongs to the row whose scope matches the most leading levels of
its hierarchical name, so ``table_unit.g_bank[3]`` takes precedence over
``table_unit``, and any register added inside a unit follows that unit.
Packing inserts carry cells of its own (``$nextpnr_CCU2C_*``, 3,824 of them in the
netlist of 80f633f) that no scope names. The script follows the carry nets (FCI) and
puts every such cell in the region of its chain, so every chain is constrained whole. It
then creates one ``ctx.createRectangularRegion`` per region, calls
``ctx.constrainCellToRegion`` for every cell and marks the cell with a
``FLOORPLAN_REGION`` attribute, which the written design keeps.

Before constraining anything the script stops nextpnr with an error when a scope
matches no cell, a cell matches two rows at the same depth, a carry chain has named
cells in two regions, or a region is over its limit. The generator itself rejects a
table with overlapping regions or two rectangles for one region. ``make floorplan``
runs the same check on the synthesized netlist (pack only, about 15 s) and prints the
figures above, and ``make regions`` reads the routed design of every seed back and
fails if a marked cell lies outside its region. ``make selftest`` runs the check on a
small design (tests/cases/floorplan/mini_top.sv) with one good table and five bad
ones (a scope without cells, a cell in two rows, an overfull region, a carry chain
split between regions, two overlapping regions), each of which must be rejected.

State
-----

The table and its check are in place. flow/pnr.sh passes the generated script to every
seed through ``--pre-place`` when ``PREPLACE`` names it (``make full
PREPLACE=build/pnr/floorplan.py``), and ``make full`` places without it by default for
the reason below. The check passes on the packed netlist of 80f633f with the figures
above. The generator and the placement trial below are those of commit 747025c, with the
table of that time.

Placement with the regions does not finish with nextpnr-ecp5 0.11.1. The trial ran
place only (``--placer static --no-route --timing-allow-fail``, the rest as in
flow/pnr.sh) on the netlist of commit 3936b53, seeds 1 and 23, with and without the
floorplan, four jobs side by side on a loaded machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seed 1, free
     - Seed 23, free
     - Seeds 1 and 23, regions
   * - Wall time to placed design
     - 26.9 min (annealing 10.8 min)
     - 24.9 min (annealing 13.5 min)
     - stopped after 56 min in the final legalisation, no placed design
   * - clk_core estimate
     - 56.72 MHz
     - 52.26 MHz
     - none
   * - clk_tx estimate
     - 120.89 MHz
     - 105.13 MHz
     - none
   * - Receive clocks under 125 MHz
     - taps 2, 4, 5, 7 (105.6 to 123.8 MHz)
     - taps 2, 4, 5, 7 (108.2 to 118.9 MHz)
     - none

With regions, the static placer's global solution converged (overlap 13.8 % of LUTs),
and its strict legaliser, which applies the regions only when it looks for a free
bel near each cell's unconstrained position, then ran for more than 40 minutes on
47,401 cells without output until it was stopped. The small design of the self-test
behaves the same way (60 cells, more than 30 minutes), so the cause is not the
capacity of the regions. The heap placer fails at once on the small design with
``Unable to find legal placement for cell '$nextpnr_CCU2C_2$CCU2_COMB0'``, a carry
cell, even when every region is four times larger and even when no carry cell is
constrained; with the region attribute set but no cell constrained it places
normally. Constraining cells of carry chains therefore cannot be shown to work in
this nextpnr, and no placement figures with regions exist. The read-back
(``floorplan.py placed``) was run only on a design placed without constraints, where
it rejects every marked cell as outside its region.

The strict legaliser's search for a bel starts from the cell's unconstrained position
and does not move it back into its region, which matches an open report against
nextpnr's common region code (YosysHQ/nextpnr issue 1784, "Region constraints are hard
to use on a large design"). Until a nextpnr that fixes it is installed, the die-crossing
buses carry a register at each end instead (the lane-to-table probe link, the result
bus and the egress grants), so the placement of the units does not set the core clock.

Block RAM sites, unlike regions, can be fixed in this nextpnr by a ``BEL`` attribute set
at pre-place. flow/ram_sites.py fixes the 64 bank and 16 queue block RAMs at the sites
of release 1.1, seed 1 (As placed, above), and ``RAM_SITES_ONLY=table_unit`` limits it
to the banks. It was tried on the four seeds of the netlist of release 1.1
(runs/floorplan-trial.md). With banks and queues fixed only seed 37 met every clock, and
the transmit clock missed on the other three. With the banks alone, seeds 11, 23 and 37
met every clock, but seed 1 stayed in the static placer's global stage with 15.1 % of
the block RAMs overlapping and was stopped after 31 minutes. ``make full`` therefore
places without it.
