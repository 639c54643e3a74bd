# Board controller library against the RTL

Commit b8091d9, whose design sources and library are those of d0af57b. The top-level
test firmware runs the board controller library (`sw/lib/jolof.c`) on the QSPI pins of
`jolof_top` in Verilator. Each library call runs in a thread of its own, and its
transactions are performed one at a time by the bench's QSPI master at 25 MHz (tb/top
README, Board controller library). The library and the bench's call table are built as
a shared object by `tb/top/run`, which also builds a copy with a planted fault.

## Runs

`make top-sim` on b8091d9 with Verilator 5.046 and gcc 12.4, pinned to three cores
(`taskset -c 0-2 nice -n 10`) on a shared machine:

```
top: built in 624 s
PASS firmware_counter_fault (8 s, failed as planted: ERROR 344.244 us: jd_lane_counter(2, 0, 0): COUNTER_HIGH of counter 32 read without its COUNTER_LOW just before)
PASS firmware (10 s)
top: 39 passed, 0 failed
```

The short set took 12.8 minutes in all. The other 37 tests passed as before, so the
QSPI master's new raw transactions and the counter offsets of `read_counters` changed
nothing for them. After main's burst tests were merged (fbc4697), `make top-sim` in the
same way passed 43 of 43 in 16.6 minutes, with a build of 818 s, and firmware and
firmware_counter_fault gave the same figures as below. From the log of firmware:

```
note 19.660 us: jd_bring_up(0, 0, 0): sleep of 100000 us served as 100 us
note 180.660 us: bring-up: 53 transactions, 44 writes in the firmware guide's order, 2 sleeps
note 612.504 us: counters: 44 read by the library twice and by the bench, 5 of them preloaded to carry into the high word
note 612.504 us: firmware: 262 library transactions
note: accounting: lane identities checked, 9 frames started on the taps
note: accounting: port identities checked, 10 frames offered
stats: probes 9, hits 3, frames in 9, out 6/4, max latency 489.5/485.6 ns, result latency 12 cycles
test firmware: passed at 862.4 us
```

| Figure | Value |
|---|---|
| Simulated time | 862.4 us |
| Wall time of the simulation | 10 s |
| Library transactions | 262, 53 of them in jd_bring_up |
| Bring-up writes in the firmware guide's order and reset values | 44 of 44 |
| Counters read by the library | 44 (26 lane, 14 port, 4 table), each by its typed function and by jd_read_counter |
| Comparisons of a library value with the bench's own read | 88, all equal |
| Counters against the stream's intended counts | 44, all equal |
| Counters against the model (`finish_checks`, high words included) | all 122 used counters, 0 errors |
| Counters preloaded to carry into the high word during the stream | 5 |
| Status paths | 3 JD_E_ADDRESS, 2 JD_E_RANGE from the design, 5 JD_E_ARGUMENT with no transaction sent |

The high word of each of the 44 counters is preloaded (0x180 to 0x38C), so the test
reads 48-bit values up to 0x038D00000007, and five counters carry from the low word
into the high word between the preload and the reads.

## Planted fault

`firmware_counter_order.sed` swaps the two reads in `jd_read_counter`, so the library
reads COUNTER_HIGH and then COUNTER_LOW. The high word is then the snapshot of the
counter read before. On that copy the test fails with 132 errors: the read-rule check
on the pins in all 88 counter reads, and the typed read of all 44 counters.

```
ERROR 344.244 us: jd_lane_counter(2, 0, 0): COUNTER_HIGH of counter 32 read without its COUNTER_LOW just before
ERROR 349.344 us: lane 2 CNT_RX_GOOD: the library read 000000000003 and 018100000003, the bench 018100000003
test firmware: FAILED with 132 errors at 862.4 us
```

The second read of each counter, through jd_read_counter, returns the right value on
the faulty copy, because the typed read just before it has latched the snapshot of the
same counter. With the high words first set 1 apart (0x100 + i), a counter that carried
had the high word of the next one, so three swapped reads returned the right value and
the run failed with 129 errors. The offsets are now 4 apart.

Three further runs of `tb/top/run` on b8091d9, each with one temporary change, showed
that each kind of failure fails the run:

| Change | Result |
|---|---|
| `sw/lib/jolof.c` removed | FAIL firmware and firmware_counter_fault, the library did not build, exit 1 |
| a line with an undeclared name added to `sw/lib/jolof.c` | FAIL firmware, the library did not build, exit 1 |
| the planted fault replaced by a change to a comment | FAIL firmware_counter_fault, the planted counter_order was not caught, exit 1 |

## Build time

The bench's C++ grew from 11.3 MB to 12.1 MB in its largest file. The build took 624 s
against 569 s for the bench of edbf3f9, both on three cores of the same machine at
different loads. A first form of the test, in which each library call performed its
own transactions, built in 2,281 s and 2,560 s, because Verilator copies a timed task
into each place that calls it. One server process for the library calls fixed that.

## Not run

`make ci` was not run as a whole. Its top-sim stage ran as above, and the library's
own target, the netlist runs, the full and release sets and coverage were not run.
The firmware tests cannot run in the pins-only netlist mode, because the preload
writes the counter memory. The PHY wait of bring-up (100 ms) was served as 100 us.
The library's retry rule was not driven on the RTL by a status other than ST_OK,
ST_RANGE and ST_ADDRESS, and whether any access of the run answered ST_IN_RESET or
ST_TIMEOUT was not counted. jd_set_max_frame, jd_set_lane_enable, jd_lane_reset,
jd_set_tool_phy, jd_mdio_read, jd_mdio_write and jd_bring_up_config were not called
by the test. jd_set_tool_phy and jd_set_lane_enable ran only inside jd_bring_up.
