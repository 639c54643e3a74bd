# Frames cut before their mark reaches the crossing FIFO

Runs on 94abc81 to 674595a, whose design sources are those of 8d7e6b3. A tap clock that stopped for good after
one of a frame's edges 1 to 4, counting its first RX_DV sample as edge 0, left the frame
uncounted. The lane counted a cut frame only from its WT_MARK, which the MAC writes into
the crossing FIFO on edge 5, and until then the frame sat in the IDDRX1F, the two
capture registers, the MAC and its put register. With taps 0 to 6 stopped after edges
0 to 6 of a 300-byte frame, CNT_PARTIAL read 0 on taps 0 to 4.

The receive port now follows each RX_DV rise through those stages and passes the number
of bursts whose first word is not yet written (0 to 2, with a first word that the FIFO
refused) to the lane through a two-flop synchronizer. The lane counts them CNT_PARTIAL
when it sees `clk_ok` fall and skips their first words and the tails of their marks
when the clock returns. The Q0 stage cannot be registered, so the count is
combinational in front of the synchronizer. Only a stop on edge 0 stays uncounted,
because that sample is still inside the IDDRX1F (jolof-dedup specification, Mark margin
at a clock stop).

## Unit tests

The MAC bench stops the receive clock after edges 0 to 8 of a frame, of a held frame, of
a frame one idle byte behind another and of a lone SFD ahead of a frame, and in mid-frame
and idle. It checks the count read as `clk_ok` falls and one outcome per frame by the
lane's rules, also at 25 and 2.5 MHz. The lane bench checks the counts while the clock
is still stopped and that the words after the return add none.

| Bench | New rule (8d7e6b3) | Old rule |
|---|---|---|
| `tb/unit/mac/run` | 408 passed, 0 failed, 39 stops checked | `+unwritten` alone: 18 of 118 failed, on a copy whose count is tied to 0 |
| `tb/unit/lane/run` | 56,294 passed, 0 failed | `+test=unwritten` alone: 13 of 141 failed, on a copy that ignores the count |
| planted fault `unwritten_pins` (no Q0 term) | caught: stop after edge 1 reported 0 | |

## Other checks

`make lint`, `make unit` (control 4,527, egress 305, lane 56,294, mac 408, table 22, all
passed), `make fourstate` (1 passed) and `make formal` (share 2, reset 3, grant 10,
burst 9, egress 9, all passed) ran on 94abc81. `make synth pack` passed its 10 checks:
50,543 TRELLIS_COMB, 39,646 flip-flops and 117 DP16KD, against 50,336 COMB on seed 1 of
release 1.3.

`tb/top/run --short -j 3` passed 42 of 43. mark_margin failed 16 checks, one pair for each
stop after edges 1 to 4 on taps 3 and 7, because it still asserts the old rule:

```
ERROR 11.866 us: margin sweep tap 3, fastest, stop after edge 1: 1 counts while stopped before the mark was written
ERROR 13.712 us: margin sweep tap 3, fastest, stop after edge 1: 0 counts after the clock returned (PARTIAL 0, HELD_DROP 0), expected one
mark margin: 50 clock stops, 42 after a mark, smallest margin 64.0 ns (6 core cycles)
```

Stops after edge 0 counted CNT_HELD_DROP after the return, and stops after edge 5 or
later counted CNT_PARTIAL while stopped, as the specification's table gives. The test is
listed in tests/known_failures.csv.

## Receive port out of context

`OOC_BUILD=build/ooc JOBS=2 flow/ooc/run rx_port`, seeds 1 to 3:

| rx_port | rxc, MHz (target 167) | clk_core, MHz (target 125) | COMB | FF |
|---|---|---|---|---|
| release 1.3 | 210.26 to 225.17 | | 460 | |
| 8d7e6b3 | 193.46 to 207.68 | 246.79 to 272.78 | 471 | 302 |

The slowest seed's rxc path runs from the MAC's hold synchronizer to the `put_word`
reset through four LUT levels (5.17 ns, 69 % routing), logic that the change did not
touch. rx_port_far was not run.

## Not checked

No full place and route ran, so the routed delay of the new crossing and its
combinational term is not measured. The netlist simulation, `make equiv` and the
full-length tests were not run.
