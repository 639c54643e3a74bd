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
     - centre, beside the scheduler, queue RAMs in the middle of the rows left by the
       banks
     - bursts come from both sides
   * - Transmit ports
     - left (port 0, bank 7) and right (port 1, bank 2)
     - the ODDRX1F outputs sit in the I/O tiles
   * - Control
     - top, near bank 0
     - QSPI and MDIO pins are in bank 0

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

Regions
-------

The die is cut into five column bands, every one of which reaches from row 2 to row
93, and every band into rows so that each region holds at least the block RAMs its
cells need.

.. list-table::
   :header-rows: 1

   * - Band
     - Columns
     - Regions
   * - West
     - 2 to 29
     - taps 1 (with tool port 0), 0, 2 and 3 from top to bottom
   * - Left banks
     - 30 to 52
     - table banks 0, 2, 4 and 6 on block RAM rows 22, 46, 70 and 82
   * - Centre
     - 53 to 73
     - control (rows 2 to 33), scheduler, sweeper and time base (34 to 57), egress
       and both tool queues (58 to 93)
   * - Right banks
     - 74 to 96
     - table banks 1, 3, 5 and 7
   * - East
     - 97 to 124
     - taps 5 (with tool port 1), 4, 6 and 7

The tap regions are rows 2 to 26, 27 to 49, 50 to 72 and 73 to 93 on the west side and 2
to 27, 28 to 50, 51 to 72 and 73 to 93 on the east side, so each takes one block RAM
row. The top ones are the tallest because each also holds a transmit port, and east top
needs one row more than west top. The bank regions are rows 2 to 28, 29 to 50, 51 to 72
and 73 to 93. The three lower ones have 20 logic rows each, which keeps them at 65 % of
their FFs, and the top one gives up rows to them. The table is
constraints/floorplan.csv, one row per hierarchy scope with its region and reason. The
clock and reset unit and the few top-level gates are left free.

A region may not hold more than 70 % of its LUTs, FFs or RAM write slices, nor more
block RAMs than it has. The packed netlist of the current RTL (unchanged since 31eccbe)
gives these figures (used of available):

.. list-table::
   :header-rows: 1

   * - Region
     - LUTs
     - FFs
     - Block RAMs
   * - West top (tap 1, tool port 0) and east top (tap 5, tool port 1)
     - 3,496 of 5,152 (68 %) and 3,629 of 5,376 (68 %)
     - 1,866 of 5,152 and 5,376
     - 5 of 12 and 11
   * - Other tap regions
     - 2,946 to 3,260 of 4,480 or 4,704, east upper (tap 4) the fullest at 3,260 of
       4,704 (69 %)
     - 1,575 to 1,586
     - 4 of 11 or 12
   * - Banks 0 and 1
     - 1,999 and 1,983 of 4,600
     - 2,409 of 4,600
     - 8 of 10
   * - Banks 2 to 7
     - 1,981 to 2,066 of 3,680
     - 2,409 of 3,680 (65 %)
     - 8 of 10
   * - Scheduler (centre)
     - 1,673 of 3,696
     - 1,770 of 3,696
     - 0 of 9
   * - Egress (centre low)
     - 2,054 of 5,544
     - 1,261 of 5,544
     - 16 of 18
   * - Control (centre top)
     - 1,977 of 5,040
     - 2,100 of 5,040
     - 3 of 9

The rectangles were reshaped for this netlist. The earlier table, sized on the netlist
of 3936b53, failed its check here in seven places: west top at 74 % and east top at 77 %
of their LUTs, bank 5 at 70.2 % of its LUTs, and banks 4 to 7 at 77 to 82 % of their
FFs. The margin stays thin. Every tap region is at 66 to 69 % of its LUTs and every
lower bank at 65 % of its FFs, so the growth of the lanes by a tenth will not fit these
rectangles, and the bands will have to be cut again for it. The centre band is at most
48 % full.

Applying the table
------------------

``scripts/floorplan.py generate`` turns the table into a nextpnr ``--pre-place``
script, which the Makefile rebuilds from the table into build/pnr/floorplan.py and
flow/pnr.sh passes to every seed. At pre-place the script works on the packed
netlist. A cell belongs to the row whose scope matches the most leading levels of
its hierarchical name, so ``table_unit.g_bank[3]`` takes precedence over
``table_unit``, and any register added inside a unit follows that unit.
Packing inserts carry cells of its own (``$nextpnr_CCU2C_*``, 3,624 of them here)
that no scope names. The script follows the carry nets (FCI) and puts every such
cell in the region of its chain, so every chain is constrained whole. It then
creates one ``ctx.createRectangularRegion`` per region, calls
``ctx.constrainCellToRegion`` for every cell and marks the cell with a
``FLOORPLAN_REGION`` attribute, which the written design keeps.

Before constraining anything the script stops nextpnr with an error when a scope
matches no cell, a cell matches two rows at the same depth, a carry chain has named
cells in two regions, or a region is over its limit. The generator itself rejects a
table with overlapping regions or two rectangles for one region. ``make floorplan``
runs the same check on the synthesized netlist (pack only, about 30 s) and prints the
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
the reason below. The
check passes on the packed netlist of the current RTL with the figures above. The
generator and the placement trial below are those of commit 747025c, with the table of
that time.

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
