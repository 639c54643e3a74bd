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
