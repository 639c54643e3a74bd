# MDIO operations cut by a core reset

Commit 472039d. Until then, the core reset cleared the MDIO master's `busy`, bit count and
MDC divider in mid-frame, and the link poll started a new operation as soon as the reset
ended. The PHY whose frame was cut took the first bits of the next preamble as the rest
of its frame. A cut write loaded ones into the PHY register, and a cut read left the PHY
driving `mdio` against the new preamble, of which it then saw too few ones to answer.

The master's frame state now has the board reset alone, through a two-flop synchronizer
of its own, and the core reset only keeps it from starting an operation. An operation on
the wire runs to its end through the reset, and `link_poller`, whose `running` is clear
after the reset, drops its result and issues nothing until the master is idle
(jolof-dedup specification, Reset of one domain).

## Runs

The control testbench of 5e5df01 (Verilator 5.046), with the new cut tests, passes on
its own sources. Its main testbench, built with the same command on the rtl/ of 52c17ad,
the commit before the change, fails 82 of its 5,053 checks:

```
mdio after a core reset: links up at most 9271 and 15511 cycles after its end, bounds 9360 and 15600
main testbench: 5053 passed, 0 failed
control: 5062 passed, 0 failed
```

```
FAIL 1810438000: write cut at bit 18 by a 35-cycle reset: phy 5 register 4 written 1 times, holds 3fff, sent 0000
FAIL 3650849000: read cut at bit 26 by a 35-cycle reset: 26 preamble ones after the phy's last bit
FAIL 3828936000: read cut at bit 26 by a 35-cycle reset: master and phy drove mdio together 1 times
control: 4971 passed, 82 failed
```

| Cut, 35-cycle reset | Before: PHY register 4 or preamble after the cut | After |
|---|---|---|
| write, preamble one 1 or 20 | 0x5A5A, the write lost | 0x0000 as sent |
| write, bit 2, 8, 14, 15 | 0x5A5A, 0x5A5A, 0xFFFF, 0xFFFF, and 2, 8, 14, 15 preamble ones | 0x0000, 32 ones |
| write, bit 18, 23, 28, 31 | 0x3FFF, 0x01FF, 0x000F, 0x0001, and 18, 23, 28, 31 preamble ones | 0x0000, 32 ones |
| read, bit 14 to 31 | master and PHY drive together, 14 to 31 preamble ones, port 0's read ignored | no contention, 32 ones |

Before the change, port 0's link missed its bound after every cut past the preamble,
because its PHY ignored the short preamble of the first poll, so the link came up only
in the next round. The 20 us reset, the
reset with the clock stopped for 5 us and RESET[31] itself gave the same failures. Bit
positions count MDC rising edges at the PHY from the first start bit (1), so bits 15
and 16 are the turnaround and 17 to 32 the data.

The checks that the old RTL passes (MDIO_STATUS and MDIO_CMD read 0 after the reset, no
link and no host data from a cut read, a held command dropped) fail on faults planted
in copies of rtl/control by `tb/unit/control/run --mutants`: a poller that keeps its
running operation through the reset (36 failures), a master that accepts a start in the
reset's first cycle (1) and the old master reset (82). All 11 mutants of that list were
caught.

The rest of the set passed on the RTL of 472039d, unchanged since: `make lint`, `make unit`
(control 5,062, egress 305, lane 55,832, MAC 288 checks, table 22 tests, 0 failed),
`make fourstate`, `make synth pack` (50,303 TRELLIS_COMB, 39,526 TRELLIS_FF, 117
DP16KD) and `tb/top/run --short -j 3` (43 of 43).

## Not run

No place and route, no netlist test and no `make formal` or `make mutate` ran on this
change. The top-level bench has no test that cuts an MDIO operation with a core reset.
The MDC period while the PLL is unlocked is not bounded by the image and is not tested.
