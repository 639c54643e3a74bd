# Miss rate at full 64-byte load

The bit-exact model was run at full 64-byte load with a 250 us window against the
specification's bar of at most 1 % of duplicates missed. Every case meets the bar. The
highest figure is 0.63 % (upper 95 % bound 0.71 %), for copies that arrive in the last
microsecond of the window. Copies delayed 240 to 249 us with one copy per 99 unique frames
give 0.59 %.

## Traffic model

Eight taps send back-to-back 64-byte frames, one per 672 ns each, 11.9 Mpps together. Each
tap has its own phase and a fixed clock error drawn within +-100 ppm. A frame's probe is
ready 12 core cycles after its last byte. The scheduler model issues at most one probe per
93.75 MHz core cycle, round robin over the lanes, so the order of probes from different
taps is simulated cycle by cycle. The table runs with its time base (4 ticks per 375
cycles), the sweeper (one op per bank every 1,500 cycles) and the 512-cycle clear at the
start.

Every frame slot carries either a copy that is due on that tap or a new unique frame. A
unique frame is an untagged IPv4 UDP frame of 60 bytes plus the FCS, with random addresses,
header fields and payload. Unless the case says otherwise, its signature is made by the
lane model's own intake (parser, masks and CRC-64). A unique frame gets a copy with
probability 1/N. The copy is sent on another tap drawn at random, in the first slot of that
tap that ends at or after the original's end plus a delay drawn uniformly from the case's
range. It carries other MAC addresses, a lower TTL, another DSCP and a new header
checksum, which the default mask (0x1F) removes. The copy's signature was compared with
the original's for every copy.

A copy is counted as sent when its probe came less than the window after the original's,
by the time base (age below 250). A copy that came later must miss, and it is counted
apart. A pair is missed when the later of its two probes missed. The first 10 ms are
warm-up and are not counted. The 95 % interval comes from 20 batch means, because misses
in one bucket are not independent.

One copy per 99 unique frames (1 % of all frames) was taken as the smallest share of
duplicates. A smaller share leaves more inserts and so more evictions. Runs with one copy
per 999 unique frames give the same figure within their intervals, so the figure has
reached its limit for a vanishing share.

## Commands

The tool is built with `make -C model tools` and was run from the repository root as
follows. `make -C model -j2 missrate` runs cases A to D with the same seeds and writes
their reports to build/model/missrate-runs/. It was run once (3 min 51 s) and gave the
same reports, apart from the runtime line, because the tool is deterministic for a seed.

| Case | Command |
|---|---|
| A | `build/model/missrate --delay 240:249 --uniques-per-copy 99 --signatures crc --seconds 10 --seed 1` |
| B | `build/model/missrate --delay 0:250 --uniques-per-copy 99 --signatures crc --seconds 10 --seed 2` |
| C | `build/model/missrate --delay 240:249 --uniques-per-copy 1 --signatures crc --seconds 2 --seed 3` |
| D | `build/model/missrate --delay 0:250 --uniques-per-copy 1 --signatures crc --seconds 2 --seed 4` |
| E | `build/model/missrate --delay 240:249 --uniques-per-copy 99 --signatures random --seconds 10 --seed 1` |
| F | `build/model/missrate --delay 240:249 --uniques-per-copy 999 --signatures random --seconds 20 --seed 5` |
| G | `build/model/missrate --delay 249:250 --uniques-per-copy 999 --signatures random --seconds 20 --seed 6` |

## Results

| Case | Copy delay (us) | Copies per unique frame | Signatures | Simulated (s) | Duplicates sent | Missed | Miss rate (95 % interval) | Poisson estimate | Live evictions | Runtime (s) |
|---|---|---|---|---|---|---|---|---|---|---|
| A | 240 to 249 | 1/99 | CRC-64 | 10 | 1,179,283 | 6,950 | 0.589 % (0.575 to 0.604) | 0.588 % | 744,890 | 234 |
| B | 0 to 250 | 1/99 | CRC-64 | 10 | 1,187,903 | 1,626 | 0.137 % (0.132 to 0.142) | 0.139 % | 740,774 | 215 |
| C | 240 to 249 | 1 | CRC-64 | 2 | 11,466,221 | 26,657 | 0.233 % (0.226 to 0.239) | 0.058 % | 37,094 | 50 |
| D | 0 to 250 | 1 | CRC-64 | 2 | 11,848,595 | 2,093 | 0.018 % (0.016 to 0.019) | 0.012 % | 8,725 | 43 |
| E | 240 to 249 | 1/99 | random | 10 | 1,181,564 | 7,061 | 0.598 % (0.583 to 0.612) | 0.588 % | 748,925 | 89 |
| F | 240 to 249 | 1/999 | random | 20 | 235,706 | 1,457 | 0.618 % (0.582 to 0.654) | 0.607 % | 1,538,422 | 170 |
| G | 249 to 250 | 1/999 | random | 20 | 57,047 | 360 | 0.631 % (0.552 to 0.710) | 0.649 % | 1,541,944 | 100 |

The table load was 0.127 probes per core cycle in every case. Live evictions are counted
over the measured time only. Runtimes are wall-clock times with two runs side by side on a
shared machine. Every run reported no false hit, no signature mismatch, no unresolved
pair, lane counters that agree with the table's probe count, and no drop of a copy that
came after the window. Those late copies numbered 10,244 in case A, 438,408 in case C and
180,765 in case G. The sweeper retired no entry in any run, because every way is replaced
within a few milliseconds at this load.

Case E repeats case A with random 64-bit signatures in place of the CRC of generated
frames. The two intervals overlap, so random signatures give the same figure and can stand
in for the CRC where run time matters.

## Analysis

A way is evicted by the fourth later insert into its bucket, since the victim is the way of
greatest age and every way is valid under load. The Poisson estimate takes the inserts into
a bucket as independent, at the measured insert rate (0.72 per bucket per 250 us in the
sparse cases), and averages P(N >= 4) over the measured delays. It agrees with the sparse
cases A, B, E, F and G within their intervals.

With half of the frames copies (cases C and D), the simulated rate is about four times the
Poisson estimate, although still far below the bar. A copy that misses, or that comes after
the window, is inserted again into the same bucket as its original, about 250 us later. A
bucket that was crowded therefore gets more inserts while its newer entries wait for their
copies, and misses cluster. An instrumented build of the tool (not kept) counted, for case
C with random signatures over 0.2 s, that 48 % of the inserts during the life of an entry whose copy was missed were
such copies, against 6 % over all entries. Copies are rare in the sparse cases, so they
follow the Poisson estimate.

## What was not modelled

- The bank pipeline is not timed. Probes take effect in issue order at once, which assumes
  the forwarding of the bank pipeline is correct.
- The probe latency is a fixed 12 cycles for every lane. Distance registers, the result
  latency and the limit of 15 outstanding probes per lane are not modelled, and the limit
  cannot bind at one frame per 63 cycles per lane.
- Only untagged 64-byte IPv4 frames were sent, with no errors, resets, clock loss or VLAN
  tags. A packet has at most one copy.
- The lane buffer, the egress arbiters and the tool queues are not modelled. They do not
  change which frames probe at this load.
- Each tap's clock error is fixed for the run.
