# MDIO frames cut by a core reset, top level

Commit bc7018e. The top-level tests mdio_reset_write and mdio_reset_poll aim RESET[31]
at each bit of an MDIO write of 0x0000 to PHY 5 register 4 (holding 0x1234) and of port
0's BMSR poll, with the bench's MDIO PHY model following the frames on MDC alone (tb/top
README, Design and Checking). They ran on the design sources of this checkout, whose
core reset clears the MDIO master, and with `--rtl` on a copy whose master is reset by
the board reset alone. Verilator 5.046, pinned to three cores on a shared machine.

## Cause

A core reset stops MDC and clears the master in the middle of a frame. The PHYs see
only MDC, so they wait for the rest of the frame and take it from the preamble of the
poll that starts when the reset ends. A cut write loads ones into its register, or into
another register when the cut falls in the header. A cut read leaves the PHY driving
`mdio` while the master drives that preamble, and the ones left over (32 less the bits
taken) are too few, so the PHYs ignore the poll and port 0 stays down until the next
round.

## Runs

`tb/top/run --short -j 3` on this RTL: 43 passed, the two new tests failed (91 and
151 s). mdio_reset_write reached its time limit of 8,000 us there, because each cut
that delays port 0's link to the next round takes about 480 us. Its limit is now
15,000 us, and run alone with it the test ended at 8,866 us after all 24 cuts: 14 kept
0x1234, one (after data bit 0) wrote 0x0000 and 9 left other values. Single cuts with
`+mdio_bit=N`:

```
ERROR 527.962 us: write cut at data bit 13: phy 5 register 4 reads 1fff, expected 1234 (not written) or 0000 (written as sent)
ERROR 530.522 us: write cut at data bit 8: phy 5 register 4 reads 00ff, expected 1234 (not written) or 0000 (written as sent)
ERROR 533.082 us: write cut at data bit 3: phy 5 register 4 reads 0007, expected 1234 (not written) or 0000 (written as sent)
ERROR 149.039 us: mdio: the design drives mdio in data bit 5 of a read, which the phy drives
note 165.679 us: mdio: the phys ignore a frame, its start follows 26 preamble ones
ERROR 531.563 us: poll cut at data bit 6: port 0 link up 382.73 us after the core reset, bound 99.84 us
ERROR 838.903 us: poll cut at data bit 6: port 0 CNT_PORT_DOWN 1 since the core reset
```

| Figure | This RTL | Master on the board reset alone |
|---|---|---|
| mdio_reset_write, short (24 cuts) | failed, 44 errors, 93 s | passed, 46 s |
| mdio_reset_poll, short (22 cuts) | failed, 213 errors, 151 s | passed, 55 s |
| Write cuts, all 64 bits | not run | 64 of 64 written as 0x0000 |
| Poll cuts, all 64 bits | not run | passed, 0 ignored, 0 bits driven twice |
| Port 0 link after the reset, slowest | 382.73 us | 98.60 us (write), 65.32 us (poll), bound 99.84 |
| Port 1 link after the reset, slowest | 99.59 us | 131.88 us (write), 98.60 us (poll), bound 166.4 |

The full sweeps took 124 and 132 s of wall time. The slowest port 0 link in the write
test, 98.60 us, comes from a cut at the write's first bit: the rest of the write, the
read-back as the one host command and port 0's read, 1.24 us inside the bound.

The bench's own check was seen to fail on a planted fault: with `+inject=mdio_overlap`
the PHY model also drives the first turnaround bit, and mdio fails with `mdio: the
design drives mdio in turnaround bit 1 of a read, which the phy drives`. The whole
`--selftest` list was not run.

## Not checked

The landing and frame-start checks of the two tests and the check that both links are
down as a reset ends never failed in these runs, so they have not been seen to fail.
The reset is aimed at one point of each bit, after the PHY's sampling edge, so a reset
between a launch and its sampling edge is covered only as the cut after the bit before.
Only RESET[31] is aimed. A lost PLL lock, which stops MDC for longer, is not swept, and
the MDIO checks do not run in the pins-only build.
