Floorplan
=========

The LFE5U-85F has its block RAMs in rows across the die, and the I/O banks that carry
the taps sit on the left (banks 7 and 6) and right (banks 2 and 3) edges. The design
needs 125 of the 208 block RAMs: 64 for the table, 32 for the lane buffers, 16 for the
tool queues, 8 and 2 for the receive and transmit crossing FIFOs, and 3 for the
statistics.

Plan
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Reason
   * - Receive ports and lanes of taps 0 to 3
     - left side, rows beside banks 7 and 6, using the row ends of the block RAM rows
       for the crossing FIFO and the lane buffer
     - the receive clock domain and the lane's intake stay short, and only the probe,
       result and burst buses cross the die
   * - Receive ports and lanes of taps 4 to 7
     - right side, rows beside banks 2 and 3, row ends likewise
     - as above
   * - Table banks
     - two banks in the middle of each block RAM row, each bank's compare loop, about
       1,900 LUTs, in the slices beside its eight block RAMs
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

State
-----

The first full-size run (runs/full-7f7988c.md) had no region constraints. The placer
put the table on the right and bottom of the die and the lanes on the left and top, so
the lanes of taps 4 to 7 sit across the die from their pins, and the core clock's worst
path ran from a lane's probe register through the table scheduler. The plan above is
not yet applied as constraints. nextpnr-ecp5 takes region constraints from a Python
script given with --pre-place, which is the intended way to apply it.
