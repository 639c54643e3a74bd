# Netlist smoke test and four-state run

Commit 7dd3e65, whose design sources are those of 3936b53. `make synth` (Yosys 0.69,
`synth_ecp5 -nowidelut`) took 5 minutes 20 seconds and gave 28,806 LUT4, 5,168 CCU2C,
32,629 TRELLIS_FF, 392 TRELLIS_DPR16X4 and 125 DP16KD. The machine had a load average
between 25 and 40 from other jobs, so every time below is longer than on an idle
machine.

## Netlist run

`tb/netlist/run` built the pins-only top-level bench on the netlist with Verilator 5.046
and three compile jobs.

```
- Verilator: Built from 238.016 MB sources in 208 modules, into 162.021 MB in 176 C++ files needing 0.043 MB
- Verilator: Walltime 887.385 s (elab=23.000, cvt=314.776, bld=521.462); cpu 379.588 s on 3 threads
- Verilator: $finish at 145us; walltime 22.234 s; speed 6.558 us/s
```

The first build, before the DP16KD model took the asynchronous read reset, took 1,274 s
and stopped at the model's check of the counter memory's form. Smoke then passed: 24
frames in, 24 out on each port, every counter as the model gives it. The same binary ran
four more tests with the suite's limits.

| Test | Result | Simulated | Wall |
|---|---|---|---|
| smoke | passed | 145.2 us | 22 s |
| errors | passed | 387.7 us | 56 s |
| registers | passed | 223.1 us | 27 s |
| mdio | passed | 197.1 us | 28 s |
| latency_mirror | passed | 229.7 us | 30 s |

With 15 minutes of build and about 2.5 minutes of simulation the run does not fit the
6 minutes left in CI, so it is in `make full` and `make release`. The carry chains of all
eight table banks are in this netlist, after abc9, but smoke's 24 probes all miss, so
they exercise the chains far less than the bank's own netlist check.

The checks were seen to fail on this netlist with faults planted in the checker
(`+inject`): a changed byte of an output frame gave a bad FCS, an extra expected RUNT
gave `counter lane 5 RUNT = 0, model 1`, and a forwarded frame unknown to the checker gave
`matches no frame forwarded to it`. On the sources in pins-only mode the same three,
and the preamble, order, latency and table faults, each failed smoke.

## Four-state run

`tb/fourstate/run` (Yosys `read_slang --keep-hierarchy`, `proc`, `bwmuxmap`,
`opt_clean`, `write_verilog`, then Icarus 13) built in 27 s and ran 12 us in 42 s; `make
fourstate` took 79 s in all. Every watched output was known from 0.044 us on, inside
the board reset, and stayed known to the end.

| Form given to Icarus | Build |
|---|---|
| flattened by read_slang, 263,673 lines in one module | 7 min 43 s (6 min in code generation) |
| hierarchy kept, 414 modules | 24 s |

The code generator of Icarus looks up signals by name in a list per scope, so one scope
with about 100,000 signals costs it minutes. With the board reset low from time zero
the first run showed every core output x: no edge reached the asynchronous resets of
the QSPI side, and its x request made the core reset x. The bench now asserts the reset
at 1 ns. A copy of the sources without the reset of `mdio_oe` in `mdio_master` failed
with `mdio` and `mdio_oe` x from 3 us to the end (2,250 unknown samples).

Not run: the four-state run with traffic, register accesses or a lane or core reset,
and the netlist run of any test that needs a copy on two taps, a lane or core reset or
the PLL lock forced.

## Duplicate tests on the netlist

Commit 3dd4891, whose design sources are those of e40a967. `make synth` with
YOSYS_MAX_THREADS=1 took 5 minutes 39 seconds and gave 29,852 LUT4, 5,354 CCU2C,
37,608 TRELLIS_FF, 528 TRELLIS_DPR16X4 and 117 DP16KD, and printed the abc9 carry
warning once. The load average was between 9 and 20 from other jobs.

`tb/netlist/run --jobs 3` with the five tests of `make netlist-sim` and the three
duplicate tests took 1,413 s, of which the build took 1,027 s.

```
- Verilator: Built from 255.752 MB sources in 208 modules, into 178.428 MB in 203 C++ files needing 0.069 MB
- Verilator: Walltime 1017.525 s (elab=20.207, cvt=384.096, bld=589.245); cpu 443.602 s on 3 threads; allocated 3986.184 MB
```

| Test | Result | Simulated | Wall | Probes | Hits |
|---|---|---|---|---|---|
| smoke | passed | 176.5 us | 22 s | 24 | 0 |
| errors | passed | 418.9 us | 73 s | 55 | 0 |
| registers | passed | 243.4 us | 41 s | 0 | 0 |
| mdio | passed | 234.4 us | 30 s | 0 | 0 |
| latency_mirror | passed | 257.4 us | 29 s | 6 | 0 |
| dup_masks | passed | 490.1 us | 54 s | 40 | 10 |
| dup_window | passed | 511.3 us | 82 s | 10 | 2 |
| dup_evict | passed | 405.2 us | 57 s | 168 | 40 |

The counters read back at the end of each duplicate test agreed with the outcomes the
test intended. dup_masks counted 10 duplicates and 30 forwarded frames with no eviction.
In dup_window the copies ended 247.001 and 253.000 us after the first copy at the
default window and 34.005 and 40.004 us after it at 37 us, and 2 duplicates and 8
forwarded frames were counted. dup_evict counted 40 duplicates, 128 forwarded frames,
48 live and 16 expired evictions and 168 probes. The same figures came from the sources
in the normal build (`tb/top/run`) and in the pins-only build (`tb/netlist/run --rtl
dup_masks dup_window dup_evict smoke`, all four passed).

### Planted fault

A copy of rtl/ had one line of table_bank.sv changed by the equality operator of
scripts/mutate.py, in the LUT function of the stamp-order chains:

```
      if (kind == K_ORDER) init[index] = (c | d) == (a | b);
      if (kind == K_ORDER) init[index] = (c | d) != (a | b);
```

Each stage then passes the carry where the two stamp bits differ and sets it where they
agree, so a pair's order comes from the highest bit in which the two stamps agree. For
stamps below 2^15 that is bit 15, which is 0 in both, so the higher way always counts
as the older and every miss in a full bucket writes way 3. The copy was synthesized
into its own folder in 366 s with the same cell counts, and the two netlists differ in
CCU2C init values. The bench was built on it with
`--json` in 1,056 s.

| Test | Result on the fault |
|---|---|
| dup_masks | passed |
| dup_window | passed |
| dup_evict | failed with 196 errors |
| smoke | passed |

dup_masks and dup_window never fill a bucket, so the stamp order is never consulted.
In dup_evict, in every bank, the table kept the first frame and evicted the newest
ways, so the copy of the first frame at step 7 and the copies of the first and second
mates were dropped where they should have been forwarded, and the copies of the third,
fourth and fifth mates, and in the expired part the copy of the third mate, were
forwarded where they should have been dropped. The model comparison failed at the first
copy forwarded against it, and the test's own checks and the counters failed at the
end:

```
ERROR 104.448 us: port 0: frame of 136 bytes (00 88 a8 c0 ...) matches no frame forwarded to it (stale, repeated or corrupt)
ERROR 164.448 us: port 0: frame 54 of tap 3 missing before frame 104 (lost or out of order)
ERROR 289.200 us: dup_evict: frame 48 of tap 5 never left on port 0, expected forwarded
note 289.200 us: dup_evict: 32 duplicates, 136 forwarded, 72 live and 0 expired evictions, 168 probes
ERROR 414.640 us: counter lane 0 DUPLICATE = 4, model 5
```

The live and expired evictions (72 and 0 against 48 and 16) follow from way 3 being
taken at every miss, since way 3 always held a live entry. On the faulty sources in the
normal build (`tb/top/run --rtl`), dup_masks and dup_window passed and dup_evict failed
at the table's first wrong answer, the copy of the first frame at step 7 in each bank:

```
ERROR 94.260 us: lane 1 seq 6: table gave hit 1 evict 0, model hit 0 evict 2 (frame 52)
```

Not run: `make netlist-sim` itself (the script was called with the same test list and
three compile jobs), and a fault in the tag compare.
