# Full-load simulation

Commit e88d9db. Command: `tb/top/run --full-length` (the release-only test full_load of
the top-level testbench, built with Verilator at -O2). Walltime 102 s for 3.2 ms of
simulated time, 32.5 us a second.

Eight taps send back-to-back 64-byte frames at line rate for 3 ms, each tap on its own
drifting receive clock, in copy pairs so that half the frames are duplicates, mirrored to
both tool ports. Every output frame, every table decision and every counter is checked
against the reference model.

| Figure | Value |
|---|---|
| Frames in on the tap pins | 35,712 in 3,000.5 us, 11.902 Mframes/s (1.488 per tap) |
| Frames probed | 35,712 |
| Lost before the duplicate check | 0 |
| Duplicates dropped | 17,856 |
| Frames out, port 0 and port 1 | 4,751 and 4,751, 1.488 Mframes/s each while sending |
| Forwarded but refused, each port | 13,105, all counted CNT_QUEUE_FULL |
| Largest added latency seen | 410.8 ns on both ports |
| Probe to result | 12 core cycles |

Test output:

    rate: 35712 frames in over 3000.5 us on eight taps, 11.902 Mframes/s (1.488 per tap)
    rate: 35712 probed, lost before the duplicate check 0, duplicates 17856
    rate: out 4751 on port 0 and 4751 on port 1, 1.488 and 1.488 Mframes/s while sending
    stats: probes 35712, hits 17856, frames in 35712, out 4751/4751, max latency 410.8/410.8 ns, result latency 12 cycles

The tool ports are offered four times their line rate in this test, so most forwarded
frames are refused at the queues and counted. CNT_BUFFER_FULL stayed at zero. Not run at
this length: loads with long frames, and the full set's other tests, which run for
0.4 to 60 ms of simulated time.
