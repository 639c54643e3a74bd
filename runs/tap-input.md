# Any input at a tap's pins

Bench of 07cf95c (top level as of 08fdfbb) on the design sources of 799dd59, whose
receive MAC writes a one-byte RX_DV burst's error word in place of its mark. Verilator
5.046, the bench's -O1 build, at most four simulations side by side.

A tap carries whatever its PHY passes on: fragments, preambles without an SFD, RX_ER
inside frames and on gap bytes (false carrier 0x0E and carrier extension 0x0F with
RX_DV low), and gaps of any length down to one idle byte. Before the guard a one-byte
burst wrote a WT_MARK and a WT_ERR, so single bytes one idle byte apart wrote one word
per RXC cycle against the 0.75 that the lane reads, and the 16-word crossing FIFO
overran. With the guard the densest input is two-byte bursts one idle byte apart, 2
words per 3 cycles, and the specification bounds the FIFO at 5 words written and not
read and 9 counted by the write side (jolof-dedup specification, Crossing FIFO and
probe backlog). The tests below hold every lane to both bounds.

## Tests

Taps 1 and 6 take the input under test and send to port 1. The other six carry
back-to-back 64-byte copy pairs at the 12-byte gap to port 0, for the whole stream and
up to 27 us past it, and port 0 refuses what it cannot send. The model's receive MAC
(`mac_receive`, new in model/) decodes every burst by the specification's Gap and
preamble rules, and the lane's counts follow from `lane_intake`, so every counter is
expected exactly. Each stream ends with a lone 0x55 and, one idle byte later, a new
frame with the SFD alone, which must leave port 1.

| Test | Input on taps 1 and 6 | Short | Full |
|---|---|---|---|
| burst_single | single bytes (0xD5, 0x55, seven others), then two-byte bursts with a five-byte frame every fifth burst, then 25 patterns of 1 to 4 bytes, all one idle byte apart | 30 us | 200 us |
| burst_gaps | copies of 64-byte frames at gaps of 1 to 12 bytes, seven 0x55 or the SFD alone, and a lone SFD at each gap | 30 us | 400 us |
| burst_errors | RX_ER with RX_DV low on the first, last or every gap byte (0x0E, 0x0F), a 40-byte false carrier, RX_ER on the preamble, the SFD and data bytes, each bad frame one idle byte ahead of a good one | 30 us | 200 us |
| burst_random | seeded random stream, seed 1 (tap t uses 1000 + t) | 30 us | 1 ms |
| burst_contest | eight taps, new 64-byte frames at one idle byte and the SFD alone, all to port 0 | | 400 us |

## Results with the guard

Short set and full tests, 08fdfbb. "Held" is words written and not yet read, sampled on
the falling core edge, and "write side" the words that the write side counts as used,
sampled on the falling RXC edge, each for taps 1 and 6.

| Test | Bursts a tap | Receive cycles | Words a cycle (model) | Held | Write side | Loaded taps, in and probed |
|---|---|---|---|---|---|---|
| burst_single | 1,403 | 3,939 | 0.526 | 4, 4 | 5, 5 | 87 of 87 |
| burst_gaps | 148 | 7,665 | 0.222 | 3, 2 | 3, 3 | 109 of 109 |
| burst_errors | 112 | 8,085 | 0.211 | 3, 3 | 4, 4 | 104 of 104 |
| burst_random | 147, 138 | 6,120, 5,591 | 0.216, 0.238 | 4, 3 | 4, 4 | 89 of 89 |
| burst_single_long | 9,081, 9,082 | 25,193 | 0.530 | 4, 4 | 5, 5 | 340 of 340 |
| burst_gaps_long | 1,024 | 53,181 | 0.222 | 3, 2 | 3, 3 | 651 of 651 |
| burst_errors_long | 387 | 28,100 | 0.211 | 3, 3 | 4, 4 | 342 or 343 of the same |
| burst_random_long | 3,487, 3,369 | 126,603, 126,518 | 0.225, 0.228 | 4, 4 | 4, 4 | 1,533 of 1,533 |

Every test passed with the accounting identities exact, CNT_FIFO_OVERRUN 0 on every
lane, at most one signature waiting and one probe outstanding a lane, and at most 1 word
in a loaded lane's FIFO. The frame after the last bad input left port 1 in every test,
480.1 to 1,149.7 ns after its last byte in burst_single, 1.6 to 3.1 us in burst_random,
where the other tap's frames were still queued, and up to 31.0 us in burst_gaps_long
and burst_errors_long, where port 1 is offered slightly more than its line rate.

    bursts: tap 1 9081 bursts in 25193 receive cycles, 13346 FIFO words by the model, 0.530 words a cycle
    depth: lane 1 crossing FIFO 4 of 16 words (bound 5), 5 counted by the write side (bound 9), signatures waiting 1, probes outstanding 1, FIFO_OVERRUN 0
    bursts: tap 1 first good frame after the bad input left port 1 480.1 ns after its last byte
    load: tap 0 340 frames in, 340 probed
    test burst_single: passed at 583.1 us

The receive MAC bench (07cf95c, `tb/unit/mac/run`, 210 checks, and 217 on 3997257 with
the short-burst tests that came with the guard) compares every word with the
specification's table of the words a burst writes and counts one lane outcome a
burst. The figures were the same on both commits:

| Stream | Bursts | Held | Write side |
|---|---|---|---|
| lone SFD, lone 0x55, lone other bytes, one idle byte apart | 256 each | 2 | 3 |
| lone bytes mixed | 512 | 2 | 3 |
| bursts of 1 to 4 bytes, some with RX_ER | 272 | 3 | 4 |
| two-byte bursts, one idle byte apart | 256 | 3 | 4 |
| five bytes after the SFD ahead of two-byte bursts | 224 | 4 | 5 |
| frames and a lone SFD at gaps of 1 to 12 bytes | 168 | 2 | 3 |
| RX_ER in gap bytes and frames | 97 | 3 | 3 |
| random stream, seed 1 | 3,000 | 4 | 4 |

Neither bench reached the bound of 5 held words, which needs five words on six RXC
edges with the first core edge after them at one phase. The 6 and 10 words that the
specification gives for a pointer bit taken an edge late exist only in hardware.

## Before the guard

On 07cf95c `make guard-fault` (tb/unit/mac/check_guard) copied rtl/, took out the
guard's lines and ran the MAC bench and burst_single on the copy, and both failed:

    CAUGHT receive MAC bench: FAIL lone sfd, one idle byte apart: no ERR_OVERFLOW (233)
    CAUGHT top-level burst_single: ERROR 337.080 us: counter lane 1 FIFO_OVERRUN = 998, model 0
    guard: 2 caught, 0 missed

Since 3997257 the MAC bench plants that fault itself in every run
(tests/cases/mac/one_byte_mark.sed, which writes the one-byte mark again), and
`make guard-fault` applies the same file and runs burst_single alone. On 3997257:

    CAUGHT burst_single: ERROR 337.080 us: counter lane 1 FIFO_OVERRUN = 998, model 0
    guard: 1 caught, 0 missed

| Check | Without the guard | With it |
|---|---|---|
| MAC bench, 256 lone SFDs one idle byte apart | 233 ERR_OVERFLOW, held 14, write side 15 | none, held 2, write side 3 |
| MAC bench, 512 lone bytes | 255 ERR_OVERFLOW, 279 lane counts for 512 bursts | 512 lane counts |
| burst_single, lane 1 | 1,403 bursts, fates sum to 1,021 (998 CNT_FIFO_OVERRUN), held 14, write side 15 | fates sum to 1,403, no overrun |
| burst_single, frame after the bad input | never probed | left port 1 |
| burst_single, loaded taps | 87 of 87 frames probed a tap | the same |

The same failure came from 6a2552a's MAC bench on 529e17e, and from a first run of
burst_single on 529e17e with an earlier, uncommitted form of the top-level bench (865
and 864 overruns, fates 888 and 886 of 1,592 bursts). In that run burst_gaps,
burst_errors and burst_random passed, so only the single-byte stream reached the
overrun. Without the guard the overrun also lost counts. The MAC keeps the frames that
start while an ERR_OVERFLOW waits in an 8-bit count, which stops at 255, so 382 and 383
bursts of the two test taps were never counted and the lane identity failed. The other six lanes
lost nothing.

## RXC above 140.6 MHz

The bound rests on RXC at 125 MHz +-100 ppm. The clock monitor passes a window of 6 to
10 flips, which any RXC up to about 156 MHz gives. With `+densest_period=PS` the MAC
bench sends 3,000 two-byte bursts one idle byte apart at another RXC period (07cf95c):

| RXC | clk_ok | ERR_OVERFLOW | Held | Write side | Lane counts |
|---|---|---|---|---|---|
| 140.63 MHz | held | 0 | 3 | 4 | 3,000 |
| 149.99 MHz | held | 363 | 14 | 15 | 3,000 |
| 156.25 MHz | held | 588 | 14 | 15 | 3,000 |

Each lost burst was counted CNT_FIFO_OVERRUN, so the accounting held over 3,000
bursts, but the FIFO bound does not hold for a tap whose RXC runs fast enough to pass
the monitor and too fast for the lane.

## Egress contest

burst_contest sends new 64-byte frames at the MAC's limits, 1.892 Mframes/s a tap
measured, to port 0, with MAX_FRAME at its default of 1,522 bytes. Runs with
`+contest_taps=1` (1 ms) and `+contest_taps=2` (400 us) took fewer taps. The derived
figures follow the specification's Peak rates and Lane buffer depth sections.

| Taps | First CNT_QUEUE_FULL, derived | Measured | CNT_BUFFER_FULL, derived | Measured |
|---|---|---|---|---|
| 1 | 4,608 / ((1.894 - 1.488) x 16) = 709 us | 708.3 us | none | 0 |
| 2 | 4,608 / (2 x 1.894 x 16 - 23.8) = 125 us | 125.7 us | none, the write side keeps up | 0 |
| 8 | 4,608 / (75.0 - 23.8) = 90 us | 90.7 us | from about 80 us to 90 us, about 14 a lane | 80.0 to 91.2 us, 14 or 15 a lane, 117 in all |

With eight taps each lane gets 0.59 grants/us and receives 1.894 frames/us, so its
backlog grows by 1.31 frames/us. Admission at 1,522 bytes needs 191 free
lines, so the frames ahead may hold 833 lines (104 frames), reached at about 79.5 us.
From then until the queue fills a lane stores only as many frames as it is granted, and
the other 1.31 frames/us count CNT_BUFFER_FULL. Once the queue refuses, refusals empty
the backlogs and no frame counted CNT_BUFFER_FULL in the remaining 309 us.

    contest: lane 0 FORWARDED 744, BUFFER_FULL 14 from 80.6 to 90.6 us after the start, crossing FIFO 2 words, signatures waiting 1, probes outstanding 1
    contest: port 0 TX_FRAMES 883, QUEUE_FULL 5064 from 90.7 to 400.8 us after the start, BUFFER_FULL over the lanes 117
    rate: 6064 frames in over 400.7 us on 8 taps, 1.892 Mframes/s a tap, 6064 probed

Every frame probed, and 5,947 forwarded frames were sent (883) or refused (5,064).

## Run times

| Run | Before (529e17e) | After (08fdfbb) |
|---|---|---|
| short set build | 538 s | 676 s |
| short set, 4 side by side | 37 tests, 72 s wall, 265 s summed | 41 tests, 93 s wall, 368 s summed |
| the four short burst tests | | 5, 4, 5 and 4 s |
| full burst tests | | 6.8, 10.1, 10.9, 17.6 and 12.3 s of simulation |

On 3997257, whose design differs from 08fdfbb's only in a comment of the receive MAC,
the short set passed again, 41 of 41, in 93 s of wall time and 365 s summed after a
643 s build. The full tests were not repeated there. The new tests add 18 s of
simulation to the short set, about 5 s of wall time at four
side by side. The other tests took longer in the second run on the loaded machine
(link_source 37 and 42 s), which accounts for the rest of the difference.
frame_sizes, frame_sizes_min_gap, line_rate_long and retire passed on the new bench.
`tb/top/run --selftest` caught 19 of 19 planted faults, among them `depth` in
burst_single, which takes both bounds as 1 word (`lane 1: crossing FIFO held 4 words,
bound 1`).

## Not run

`make long` was not run as one target, and neither were `--full-length`, `make
coverage` or the pins-only netlist mode, in which the fills cannot be seen. No burst
test stops a tap clock, resets a lane or runs RXC off 125 MHz within a burst stream.
The RXC runs above 140.6 MHz were made in the MAC bench only. The hardware figures of 6
held words and 10 on the write side are derived and cannot be simulated.
