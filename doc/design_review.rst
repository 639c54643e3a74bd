Design review
=============

The architecture was reviewed before any design work by reviewers who had no part in
it and who were given only the requirements and the document Duplicate-removal image
architecture. They worked concrete cases through it step by step, recomputed its
budgets and reported only faults that they could show with a failing case (DR-1 to
DR-12). A second review, of the design as fixed after the first, found four more cases
(SR-1 to SR-4). The changes that the second review brought about (per-port egress, the
padding rule, the synchronous receive reset and the write status byte) were reviewed
once more by one reviewer who had no part in them and read only the requirements and
the changed architecture, which gave CR-1 to CR-8. Two later changes, the credit link
between the lanes and the table with its registered scheduler, and the counting of every
loss by cause, were reviewed by one reviewer who had no part in them, working from the
requirements, the specification and the RTL, which gave RV-1. The directed tests written
from the protocol models' counterexamples found one more fault, MC-1. A later change to
the bank pipeline, which loads an op's fields into the out stages and the bank input
register only with its valid flag (562a16a), was reviewed by one reviewer who had no part
in it, by cases worked through the RTL and a differential simulation against the RTL
before it (300,000 bank ops and 7,000,000 table cycles with idle fields randomized, no
mismatch, and a planted read of an idle field caught). It found no fault. Three later
changes made for timing, the tag compares and pair stamp order taken a stage early in
the table bank (d36793b), the frame's last word index in place of its byte count on the
lane's request to the egress (e06742b) and register writes loaded one core cycle late
from strobe flops (f00926a), were reviewed apart from their writing by cases worked
through the RTL and, at b1a0b8d, by a k-induction proof at depth 2 that the bank before
the change (d5b9513) and after it drive the same outputs and RAM writes in every cycle
for any EBR read word, by a differential simulation of the two banks with their RAMs
(7,000,000 cycles, 5,596,219 ops mostly on four buckets, 1,394 resets, stamps across the
wrap, the same word for both on a read at the writing edge, no mismatch) and by a
bounded check of the first 63 cycles of tap_lane, with every input and the buffer's read
data free, that ``req_last`` is the value of each reader whose request bit is high. A
bank that also forwards the held bucket at distance 1 fails the same comparison, run as
a bounded check, at step 6 and the simulation 6,196 times in 200,000 cycles, and a lane
that selects from the first reader's state alone fails the lane check at step 41. The
review found no fault. The bank proof and simulation used the carry chains' simulation model rather than
their CCU2C mapping, an unbounded proof (PDR) of the lane check had not finished after
24 minutes, and none of the three checks is among the repository's tests. The bank's
equality with the bank before it was later proved again, with the chains' CCU2C model
and one RAM read word shared by both banks, by ``make equiv`` (Equivalence of changes made
for timing), which the repository keeps. The simulation and the lane check are not
kept. The byte-range blanks were reviewed in the plan before any RTL was written, which
gave BR-1 and BR-2. Their RTL (32611b5) was reviewed apart from its writing, from the
requirements, the specification and the RTL, by cases worked through the RTL and a
simulation of the lane's range logic against a reference of its own. It found no fault,
and it noted that no test yet ran with a range on, that the control testbench did not
read the BLANK registers after reset and that the lane's flip-flops had grown by 13.7 %.
The range tests of the lane and top-level testbenches, the control bench's BLANK checks
and one stage fewer in the lane (058f422, flip-flops 9.8 % above release 1.0) came after
it. That change was reviewed again in the same way, by reading it in full and by a
Verilator simulation of tap_lane against the bit-exact model (100,000 random frames with
80,048 signatures, and 5,184 frames over offsets 0 to 23, lengths 0 to 17, both anchors,
0 to 2 tags and MASK_VLAN on and off, with no failure and each of five planted faults
caught), a differential simulation of the range logic before and after it (3,000,000
cycles, no mismatch) and a bounded check to depth 14 that the two agree. It found no
fault, and its one note on the specification's wording was taken into the text. Neither
simulation nor the bounded check is among the repository's tests. The first release 1.2
run found TR-1 on the committed seed. Its fix (3c39e54) was reviewed apart from its
writing, from the RTL and the specification's reset sections, by cases worked through
the reset release order, the transmit FIFO reset handshake, a stopped PLL and the
four-state run, and by the short top-level set (37 tests) and the four-state run on
that commit. It found no fault and two sentences of the specification that the change
made wrong, which were corrected. The receive MAC's write-side guard, in which a burst of
RX_DV one byte long writes its WT_ERR alone (d226814), and the specification's word rate
and crossing FIFO bound for any input at the pins (898d6f1) were reviewed apart from their
writing, from the requirements, the specification and the RTL of the receive port and the
lane. Cases were worked through the RTL for every burst kind and gap, the hold and reset
paths, clock stops at each edge of a short burst, the FCS swap, ``error_owed`` and the
lane's counts of an error word with and without an open frame. The word rate was
recomputed by an exhaustive search over the MAC's states. Short bursts under holds, and
clock stops after a one-byte burst and inside bursts of 1 to 7 bytes (300 cases, each
burst counted once), were simulated. The review found no fault in the RTL and
confirmed the specification's bound, and it gave RX-1 for the change and RX-2 and RX-3
for text that the change made wrong. The search and those simulations are not kept, and
the tests written for RX-1 are. The mends made after release 1.3 to the crossing reset
(cbc92aa), the QSPI slave (bfc4d6d, 3176079), the MDIO master (472039d), the count of
bursts not yet written into the crossing FIFO (8d7e6b3) and the parser's word 0
(0f6d1ca) were reviewed apart from their writing, from the requirements, the
specification and the RTL. Cases were worked through the RTL for other moments and
phases of each reset or stop, a second reset inside the handshake, a lock-loss reset,
returns at 25 and 2.5 MHz, a clock that stops again, a CS_N that falls during the board
reset and an MDIO command just before a core reset. A simulation of the receive port and
the lane together ran 1,152 stops of 200 to 231 ns ahead of a lone SFD and a
frame and 3,000 random runs of short bursts around stops of 60 to 320 ns. In the random
runs every burst was counted once and nothing was left owed. The unit testbenches of the receive
port, the lane and the control unit, the six top-level tests written for the mends,
clock_stop and the four-state run passed at 53ab41e. RM-1 to RM-5 record the five faults
that the mends fixed, and the review found one more, RM-6, which was then fixed and its
simulation kept as a unit testbench. Each row gives the failing case, its severity, the
fix in the design as it now stands and the test or run that covers it. A fix or test
not yet built is marked open.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix in the design
     - Test or run
   * - DR-1
     - A 1,518-byte frame mirrored to two idle tool ports was burst into one queue and
       then the other, so the second copy started about 4 µs after the first, 4.5 µs
       after the last byte in. Every mirrored frame above about 190 bytes broke the
       1 µs bound, and a lane waiting behind up to 15 bursts (61 µs) overran its 8 KB
       buffer.
     - high
     - Each port has its own arbiter and each lane one reader per port. On two idle
       ports both grants come in one cycle and the bursts run in lock step, so both
       copies start together (see SR-1). A buffer can still fill when one port is
       offered eight times its rate, and the loss is counted CNT_BUFFER_FULL after the
       duplicate check.
     - Top-level tests latency_mirror (bound and equal start on two idle ports) and queue_full (eight taps of long frames into one port), both passing. The lane buffer overflow case that remains is a known issue.
   * - DR-2
     - A tap clock stopped 13 words into a frame with both FIFO pointers at 1,005.
       Resetting only the write pointer showed the core 19 words, and it read a frame
       written 16 µs earlier, which was sent again out of order or counted as a
       duplicate that never arrived. A transmit reset alone failed the same way from the
       other side.
     - high
     - Clock loss and lane holds reset only the MAC and packer and keep the pointers,
       and the lane skips words until the next START. A FIFO is reset only with both
       pointers and both synchronizers together, released after both clocks have run.
     - Top-level clock_stop and tx_reset, passing. A transmit reset counts every frame written into the transmit FIFO and not yet sent as CNT_TX_CUT, which top-level tx_cut_queued checks with a whole frame waiting in the FIFO, passing.
   * - DR-3
     - After an odd number of register accesses, a core reset cleared the core's copy
       of the request toggle while the slave's stayed at 1. The core then replayed the
       last request, which could repeat a core-reset write forever and swallow the next
       request.
     - high
     - On every reset each side loads its seen flop from its synchronized copy of the
       other side's toggle, and the acknowledge toggle is reset only by the board
       reset. A request without acknowledge answers ST_TIMEOUT.
     - Top-level core_reset and the control testbench's odd and even reset sweep, both passing.
   * - DR-4
     - A lane soft reset cut a 1,518-byte burst at word 100 after the port had started
       sending it. The port then either stalled for every tap or sent a 400-byte
       fragment that no counter recorded.
     - high
     - A lane reset waits for every granted burst to end. A transmit reset ends the
       frame on the wire with TX_ER, discards the rest and counts CNT_TX_CUT.
     - Top-level lane_reset and tx_reset, passing. Lane testbench grant during lane reset
       (the model counterexamples frames_reset_cuts_burst and frames_reset_before_unseen)
       and top-level tx_cut_queued (frames_cut_as_written), passing, each failing on a copy
       without its rule (Protocol models, Counterexample tests).
   * - DR-5
     - A tap PHY that downshifted to 100 Mb/s brought RXC back at 25 MHz. The monitor
       saw toggles and released the lane, but the DDR capture turned the SFD into
       0x55 0xDD, so no frame started and nothing was counted. A PHY running RXC at
       2.5 MHz while down never tripped the loss test.
     - medium
     - The monitor counts flips in 256 ns windows and accepts only 6 to 10, so 25 MHz
       and 2.5 MHz keep the lane held and count CNT_CLOCK_LOSS. The board controller
       advertises 1000BASE-T only.
     - Top-level clock_rate and the receive MAC testbench's 25 MHz and 2.5 MHz cases, passing.
   * - DR-6
     - Op A's write landed on the edge that took op B's read of the same bucket three
       cycles later. The EBR has no write-through, so B read the bucket without A's
       insert. Two copies 32 ns apart both left, and two different signatures could
       share one way.
     - high
     - The written bucket is held one cycle past its write (H1, H2) and forwarded, so
       distances 1, 2 and 3, including the read on the writing edge, take the newest
       source.
     - Table bank testbench at every distance from 1 to 6 with a memory model that returns random data on the writing edge, and top-level copies, passing. The Murphi bank-pipeline model passes, and its variant without H2 gives a counterexample (Protocol models). The table bank test bank_model_distance_3 replays it, passing, and fails on a copy without H2.
   * - DR-7
     - A way retired at age 2^15 was rewritten rather than cleared, so it was retired
       and counted again on every 8.192 ms pass and an idle table's retirement count
       never stopped growing.
     - medium
     - S[11:0] is fixed by the way's position, so the tag field holds S[63:12] and a
       valid flag. The sweeper clears the flag and counts the way once.
     - Model table_test and the table testbench's wrap test, passing in CI. Top-level retire (full set only), passing at e88d9db.
   * - DR-8
     - Banks in different EBR rows had different numbers of distance registers and
       returned two results in one cycle on the single return path, so one decision
       was lost and its lane stalled.
     - medium
     - Every bank path, out and back, carries the farthest bank's number of register
       stages.
     - Return-path assertion in dedup_table, exercised by the table testbench and every top-level test, and one latency parameter for every bank.
   * - DR-9
     - The receive DELAYG value was to be read from the routed report, which has
       neither the clock-tree insertion nor the DELAYG delay. A real insertion above
       about 1.0 ns would break hold on all eight taps.
     - medium
     - DELAYG runs in SCLK_CENTERED mode, and the receive budget uses the data sheet's
       figures for centered DDR inputs clocked from a PCLK pin, at both corners, marked
       as assumed.
     - Receive timing budget in the specification, figures marked assumed. The packed DELAYG setting (39 taps in SCLK_CENTERED mode) was read from the packed configuration by hand, not by the flow.
   * - DR-10
     - The eight banks need about 9,800 LUTs for forwarding muxes, way replacement, tag
       compares, age tests and the oldest-way choice, against 5,200 estimated.
     - medium
     - The table budget is about 10,000 LUTs, 1,250 beside each bank's EBRs, and the
       image about 55,000. The estimate is not a target, so nothing is cut to meet it.
     - Bank out-of-context run (1,889 LUTs a bank) and the full-size utilization in runs/.
   * - DR-11
     - A FIFO word of 32 data bits, a 2-bit byte count and three flags is 37 bits, one
       more than a 512-deep EBR holds.
     - medium
     - The word carries a 3-bit type code, 35 bits in all.
     - Receive MAC testbench over every end-byte count, and the packed design's block RAM count checked in CI.
   * - DR-12
     - The miss rate was taken as the share of buckets with five or more live entries,
       0.09 %. An entry is evicted by the fourth later insert in its bucket, so a copy
       250 µs later is missed with P(N >= 4) = 0.65 % at full unique load, and 1 % is
       reached at a load only 13 % higher.
     - medium
     - The budget uses P(N >= 4). The bar is run in the bit-exact model with copies
       delayed close to 250 µs and the smallest share of duplicates.
     - Miss-rate runs of the model, recorded in runs/ (worst case 0.63 %).
   * - SR-1
     - A mirrored frame waited for a busy tool port while its other port stood idle.
       The one arbiter that granted both ports together held back every other lane
       meanwhile, so the idle port's copy and other lanes' frames broke the 1 µs bound.
     - high
     - Each port has its own round-robin arbiter, and each lane two readers that take
       turns on 64-bit buffer lines, one word per cycle each. A copy for an idle port
       goes at once, whatever the other port does.
     - Top-level latency_busy, passing. Lane testbench shared order (the model counterexample frames_shared_order), passing, and failing on a copy whose readers keep one order.
   * - SR-2
     - The packer reset was asserted asynchronously in ``rx_clk``. It could catch the
       FIFO write enable mid-edge and leave the gray write pointer, which that reset
       does not touch, half-incremented, so the core read hundreds of stale words.
     - high
     - The MAC and packer reset is synchronized into ``rx_clk`` on assertion and
       release and applied synchronously, and the write enable is gated the same way.
       A stopped clock writes nothing, so nothing needs an asynchronous assertion.
     - Top-level lane_disable and the receive MAC testbench, passing.
   * - SR-3
     - Bytes after the IP length were never hashed, so two different packets whose
       stated IP length was shorter than their data, and which differed only after it,
       had one signature and the second was dropped.
     - high
     - Bytes after ip_end are skipped only in a frame of minimum size
       (N <= 60 + 4 x tags) with a valid length field, so only Ethernet padding is
       skipped.
     - Top-level short_ip, model signature_test and the lane testbench's malformed-length cases, passing.
   * - SR-4
     - A QSPI write that met a core reset had no status phase, so it was lost and the
       controller could not tell.
     - medium
     - A write ends with eight dummy clocks and a status byte and is done only when the
       status is ST_OK. A write during a core reset answers ST_IN_RESET.
     - Top-level core_reset (a write during a reset forced by PLL lock loss gets ST_IN_RESET) and the control testbench, passing.
   * - CR-1
     - A lane raised a request, then a lane disable started its reset before any burst. The arbiter, which sees requests through registers, granted and reserved in the same cycle, and the queue's write side waited for a burst that never came, so the port stopped taking frames from every lane until a core reset.
     - high
     - A raised request stays up until its grant, the lane sends every accepted burst, and a lane reset waits until every raised request is granted and every accepted burst has ended.
     - Lane testbench late-grant case and grant during lane reset, and top-level lane_disable, passing. The lane serves a grant that comes after its request fell, and drains for at least four cycles before its reset.
   * - CR-2
     - The core reset written through RESET[31] also reset the core's acknowledge toggle, so the acknowledge pulse lasted one or two core cycles and the slave missed it and answered ST_IN_RESET for a reset that was done. After a lock-loss reset with the acknowledge high, the next request matched it at once and read stale data with ST_OK.
     - medium
     - The core's acknowledge toggle and held response are reset only by the board reset. The status is the operation's when the acknowledge arrived, else ST_IN_RESET when the core is in reset, else ST_TIMEOUT.
     - Control testbench, including a planted fault that resets the acknowledge with the core, passing.
   * - CR-3
     - If the receive-clock divider of the rate monitor sat under the MAC reset, a disabled lane stopped its own flips, looked like a lost clock, and never came back because clk_ok held the MAC reset.
     - medium
     - The divider runs freely and no reset touches it.
     - Receive MAC testbench and top-level lane_disable, passing. The divider is reset only by the core reset's FIFO handshake.
   * - CR-4
     - With one tap's clock stopped, a core reset could not reset that tap's FIFO write pointer. Either the whole core waited for the tap's link, or the lane read stale words when the clock came back.
     - medium
     - The core is released on its own. Each FIFO's read side, and its lane's intake, stays held until its write side has been reset, then both are released together.
     - Receive MAC testbench core reset while RXC is stopped, passing. The testbench's
       earlier handshake case kept RXC running and did not reach this case. Top-level
       core_reset_stopped, board_reset_stopped, phy_start_late and core_reset_slow_clock
       (see RM-1), passing.
   * - CR-5
     - Readers that take strict turns on the buffer's read port could not give a frame starting in the upper half of a line its first two words on consecutive cycles within two cycles of the grant.
     - low
     - The first burst word may come up to four cycles after the grant, with no gaps after it. The queue's write side counts as busy from the grant.
     - Lane testbench: every burst starts within two cycles of its grant and has no gap, passing.
   * - CR-6
     - A MAX_FRAME or LANE_EGRESS write during a frame changed the frame's truncation point or freeing rule mid-flight, which could overwrite a frame that a port was still reading.
     - low
     - The mask and maximum length are latched at a frame's START and the egress map when its result returns.
     - Lane testbench, passing. The mask and maximum length are latched at START and the egress map at the result.
   * - CR-7
     - A mirrored frame sent on one port and still owed to the other was counted as forwarded and, at a lane reset, again as a reset drop.
     - low
     - A lane reset counts a frame without its result as CNT_RESET_DROP on the lane, and a forwarded frame as CNT_LANE_RESET on each port in its map that had not taken or refused it, so each frame has one lane fate and one fate per port it was offered to. The per-lane and per-port accounting identities of the specification's Counters section state this.
     - Lane testbench lane reset (two forwarded frames owed to port 0 count on that port, the frame without a result counts CNT_RESET_DROP), passing. Top-level lane_reset_owed (CNT_LANE_RESET equals the forwarded frames not sent, per port) and the accounting check at the end of every top-level test, both passing.
   * - CR-8
     - After a clock loss, the lane skipped words until the next START, so an error word written by the MAC after the clock returned was never counted, while stale words of the interrupted frame could still arrive.
     - low
     - The receive MAC writes a WT_MARK ahead of every frame and ends a frame cut by a hold with ERR_CUT. After a loss the lane skips only the rest of the cut frame, up to its end or error word or the next mark, so every later frame, an error frame included, counts by its cause. The receive port no longer drops words while clk_ok is low.
     - Receive MAC testbench clock stop at eight offsets from 0 to 1,000 bytes (the cut frame counts exactly one CNT_PARTIAL and the frames around it are received), and top-level clock_stop, both passing. Top-level error_after_return (six kinds of error frame as the first frame after the clock's return, and error frames stepped by 4 ns from clk_ok rising), passing.
   * - RV-1
     - A frame whose RX_DV rose on exactly the rxc edge where the MAC hold ended was written neither as a held mark nor as a frame, because the MAC then waited for RX_CTL low. It was counted nowhere, so the lane identity came out one short, in about one release in 84 under minimum-size frames (lane enable, end of a lane reset, clock return, end of a core reset).
     - high
     - In RX_WAIT_IDLE the MAC writes a held mark for a frame that starts on the release edge, so it counts CNT_HELD_DROP.
     - Top-level held_drop and error_after_return (32 and 24 frame starts stepped by 4 ns across the end of the hold, each counted exactly once), both passing.
   * - MC-1
     - The lane loaded its count of stale results at the end of the drain, not when lane_hold rose, so a result that returned during the drain was taken as live: a hit counted CNT_DUPLICATE instead of CNT_RESET_DROP, and a miss counted CNT_FORWARDED and a drop for one frame.
     - medium
     - lane_probe loads the stale count on retire, in the cycle the lane leaves RUN.
     - Lane testbench stale result, the counterexample of the frame-message model without the stale-drop rule, passing.
   * - BR-1
     - A layer-3 range (offset 0, length 8) on a lane whose previous frame was untagged
       still covered bytes 14 to 21 when word 3 of a one-tag frame was hashed, because
       the plan recomputed the range only once the tag count was known from word 4.
       The tag's TCI bytes were zeroed, so a tagged frame's signature depended on the
       frame before it: copies of one tagged packet missed, and frames that differed
       only in VLAN ID were dropped. A frame cut by clock loss or lane reset left its
       range behind in the same way.
     - high
     - Both ranges' working state is rewritten at every start word. A layer-3 range
       counts its position in words of the frame with the tags taken out, and each
       word's tag state comes from that frame's own words 3 and 4 by the parser's rule.
     - Lane testbench sequences (an order of 29 frames holding every sequence of three
       tag counts, layer-3 offsets 0 to 7, MASK_VLAN on and off) and cut (a frame with
       0, 1 or 2 tags cut by clock loss, lane reset or a new start before a tagged
       frame), against the model, passing. Top-level blank_tags (tagged copies on two
       taps after an untagged and after a tagged frame, and after a frame cut by a
       2 us clock stop), passing.
   * - BR-2
     - Changing both ranges takes two QSPI writes of over 0.5 us each, and a tap at line
       rate starts a frame every 672 ns, so on each busy lane about one frame was hashed
       with the new A and the old B, which matches neither setting.
     - low
     - BLANK_A and BLANK_B are staged and take effect together on the lane's bit in
       BLANK_APPLY. A frame takes the applied pair at its start word and keeps it.
     - Lane testbench change (a pair changed inside a frame and around the start word),
       passing. Top-level blank_apply (both ranges written and applied 25 times on two
       lanes at line rate, the apply stepped across a frame start, every frame on the
       new pair from the third core cycle after the apply and on the old pair before
       it, and no mix) and blank_regs (reset values, staged and applied read-back),
       passing. The top-level checker reports any frame hashed with a mixed pair.
   * - TR-1
     - On seed 1 of the first release 1.2 run (56c3e09), the transmit reset left its
       bridge at x 24 and reached tool port 1 at x 113 after 3.88 ns of routing, then
       passed six LUT levels of the port's frame logic. clk_tx missed at 123.27 MHz
       against 125, so the committed seed failed. Release 1.1 had met on the same seed
       at 154.27 MHz, and its other seeds used 6.48 to 7.27 ns of the 8 ns period on the
       same path.
     - medium
     - Each tool port takes the reset through a flop of its own, asserted with the reset
       and released one ``clk_tx`` edge later, and kept apart from the other port's copy
       in synthesis (3c39e54).
     - Release 1.2 place and route, all four seeds meeting clk_tx at 146.07 to 165.89
       MHz. Top-level tx_reset, tx_cut_queued, board_reset and core_reset and the
       four-state run, passing.
   * - RX-1
     - Before d226814 a burst of RX_DV one byte long wrote a WT_MARK and a WT_ERR on two
       consecutive RXC edges. Single bytes one idle byte apart therefore wrote one word
       per RXC cycle (125 M words/s) against the lane's 93.75 M words/s, and the crossing
       FIFO overran. On a copy of the port in that form, 400 such bytes at RXC +100 ppm
       and the core clock -100 ppm filled the FIFO to 15 of 16 words as its write side
       counts them, and 227 words reached the lane for the 400 bursts, which write 800
       words in that form.
     - low
     - A burst of one byte writes its WT_ERR alone in its first cycle, which knows the
       next byte's RX_DV from the first capture register (d226814). The densest input is
       then two-byte bursts one idle byte apart, at 2 words per 3 RXC cycles. Any n
       consecutive edges hold at most W(n) = min(n, floor((2n + 4) / 3)) words, the FIFO
       holds at most 5 and its write side counts at most 9 (898d6f1). The exhaustive
       search gave exactly W(n) for windows of 1 to 30 edges, with every byte class and a
       hold on any edge, and one word per edge for the form before the change.
     - MAC testbench short bursts (1753193): every one- and two-byte burst against the
       specification's table, 400 one-byte and 200 two-byte bursts one idle byte apart
       at RXC +100 ppm and core -100 ppm (the write side counted at most 3 and 5 words),
       and 600 short bursts under a toggling lane hold, each counted once, passing. The
       copy one_byte_mark, which writes the mark again, fails three of their checks. At
       799dd59 no test of tb/unit/mac or tb/top sends a burst of one byte that reaches the
       MAC unheld, so the change itself had no covering test there. The lane's side is
       covered by the lane testbench's boundaries test, which sends each error cause
       with and without an open frame. The MAC testbench (230 checks), the lane
       testbench (55,832 checks) and the short top-level set (37 of 37) pass at 799dd59.
       The top-level burst tests added since (burst_single, burst_gaps, burst_errors and
       burst_random in the short set, their long forms and burst_contest in `make long`)
       send unheld one-byte bursts beside six loaded taps and assert the same bounds, and
       `make guard-fault` requires burst_single to fail on the one_byte_mark copy.
   * - RX-2
     - The specification's Gap and preamble section said that a burst from its SFD
       writes 2 words when L is 5 or less. Since d226814 a lone SFD (L = 1) writes one
       word, ERR_SHORT.
     - low
     - The text gives 1 word at L = 1 and 2 words at L = 2 to 5. W(n) does not change,
       because the corrected case writes fewer words.
     - MAC testbench short bursts (1753193), lone SFD written as ERR_SHORT alone,
       passing.
   * - RX-3
     - Two statements still say that every frame begins with a mark word: README known
       issue 7 and the comment above the receive MAC's state machine ("Every frame starts
       with a mark word, also while the mac is held"). Since d226814 a burst of one byte
       that reaches the MAC unheld writes no mark.
     - low
     - README corrected. The RTL comment now says that every burst of two bytes or more
       starts with a mark word, as does every burst while the MAC is held (dd0454c).
     - Text only, no test.
   * - RM-1
     - Found after release 1.3. The core reset reached a tap's crossing FIFO as a request
       only as long as the reset itself (at least 32 core cycles for RESET[31], three for
       a board or lock-loss reset). A tap whose RXC made no edge during that time never
       took the request, so the FIFO's core side waited for a handshake that never came
       and the lane stayed dead after the clock returned, until the next core reset with
       the clock running.
     - high
     - The request is held until the core has seen the ``rx_clk`` side in reset
       (cbc92aa). A request that ended while the core's synchronizer still showed that
       side in reset from before, up to two core cycles after it left, would be taken as
       seen at once. Every source of the request lasts at least three core cycles, so
       none can end inside that window.
     - Receive MAC testbench core reset while RXC is stopped. Top-level
       core_reset_stopped (RESET[31] with RXC stopped), board_reset_stopped (a 200 ns
       board reset), phy_start_late (no RXC from power-up) and core_reset_slow_clock
       (RXC at 2.5 MHz with its last edge placed at ten phases against the reset), each
       receiving frames on the stopped lanes afterwards, passing.
   * - RM-2
     - Found after release 1.3. A board reset between two clocks of a transaction, with
       CS_N held low, cleared the slave's clock count, so the clocks that followed were
       decoded from count 0 as a new transaction, which could make a request that the
       controller never sent.
     - medium
     - A flop set by the board reset and cleared by the next fall of CS_N keeps the
       transaction state cleared, so the rest of a cut transaction, or the whole of one
       whose CS_N fell during the reset, makes no request and drives no IO (bfc4d6d,
       3176079). The flop is clocked by CS_N, and the crossing table bounds its path by
       16 ns.
     - Top-level qspi_board_reset (a board reset between every two clocks of a write and
       a read, and as CS_N falls), passing.
   * - RM-3
     - Found after release 1.3. A core reset cleared the MDIO master in mid-frame. A write
       cut at bit 18 left the PHY register at 0x3FFF, and a read cut at bits 14 to 31 left
       the PHY and the master driving ``mdio`` together, so the PHY ignored the next
       operation's short preamble.
     - medium
     - The master's frame state is reset by the board reset alone, and the core reset only
       keeps it from starting an operation (472039d). An operation on the wire runs to its
       end and its result is dropped. Working the cases of a host command written just
       before the reset and a lock-loss reset in the cycle of a start gave no fault,
       because the poller and the master see the same reset in the same cycle.
     - Control testbench MDIO cut cases, passing, and failing 82 checks on the RTL before
       the change. Links come up within 9,271 and 15,511 core cycles of a core reset,
       against the derived 9,360 and 15,600.
   * - RM-4
     - Found after release 1.3. A tap clock that stopped for good after edges 1 to 4 of a
       frame, counting its first RX_DV sample as edge 0, left the frame uncounted, because
       its mark was not yet in the crossing FIFO. With taps stopped after edges 0 to 6 of
       a 300-byte frame, CNT_PARTIAL read 0 on the taps stopped after edges 0 to 4.
     - medium
     - The receive port reports the bursts not yet written, the lane counts them
       CNT_PARTIAL at the loss and skips their first words on the return (8d7e6b3). A stop
       on edge 0 still leaves the frame uncounted, as the specification states (Mark
       margin at a clock stop). RM-6 is a fault of this change.
     - Receive MAC testbench unwritten stops (39 stops, also at 25 and 2.5 MHz) and lane
       testbench unwritten, passing. Top-level partial_stop, partial_return, partial_slow
       and mark_margin on the new rule, passing, and failing on the RTL before the change.
   * - RM-5
     - Found after release 1.3. Word 0 of a frame was compared with the padding end
       (``ip_end``) before the parser had cleared the previous state. A lane's first frame
       after power-up therefore met the flops' power-up contents, which the four-state
       run shows as unknown in lane 0's first probe. After any earlier frame the stored
       end lies at byte 14 or later, so word 0 cannot match it.
     - low
     - Word 0 is kept out of the match (0f6d1ca).
     - Four-state run, first-frame case, passing, and failing with lane 0's probe
       unknown when only the parser is taken back to before the change. Top-level
       first_padded (the first padded frame of every lane dropped as a copy), passing,
       which cannot show the fault because Verilator starts every flop at 0.
   * - RM-6
     - A tap clock stopped for 200 ns and came back at 125 MHz before the monitor saw the
       loss, so ``clk_ok`` fell with RXC running. A lone SFD was sent one idle byte ahead
       of a 60-byte frame. When the SFD's ERR_SHORT was written into the crossing FIFO
       in the core cycle before the edge that sampled ``unwritten_starts`` for the loss,
       the sample held only the frame behind it, and the ERR_SHORT reached the lane one
       cycle after the lane had set what it owed. The lane took the ERR_SHORT as the
       frame's first word and skipped it, then counted the frame CNT_PARTIAL a second
       time from its own mark and ERR_CUT. CNT_RUNT read 0 and CNT_PARTIAL 2, where 1 and
       1 are due, in 37 of 1,152 stops (the write 0.1 to 9.4 ns before the sampling
       edge). The RTL before 8d7e6b3 gave 1 and 1 in every case. A clock that stays
       stopped cannot do this, because its last word reaches the lane several core cycles
       before the loss (Mark margin at a clock stop).
     - low
     - What a loss owes takes effect one core cycle after the loss, so a first word that
       was written before the count was sampled reaches the lane first and counts by its
       own kind. In hardware a pointer or count bit taken one edge late by its
       synchronizer can still move one burst's cause in this case; the totals stay
       right.
     - Receive port and lane testbench (tb/unit/loss, in ``make unit``): the 1,152 stops
       and 3,000 random runs, passing, and failing 37 checks on a copy that applies what
       is owed in the cycle of the loss.
