Protocol models
===============

Two Murphi models check the rules by which the duplicate table and the frame path
share state. ``bank_pipeline.m`` is one table bank, cycle by cycle, with its EBR,
forwarding registers, sweep ops and clear. ``frame_messages.m`` is the exchange of
probes, results, requests, grants, bursts and transmit words between the lanes, the
table, the egress arbiters, the tool queues and the transmit sides, with lane soft
reset, clock loss and transmit reset. Both are explored exhaustively by Rumur at the
smallest size at which requests collide. Each model also has variants, each of which
drops one rule of the design and must then fail with a named counterexample, so that
the checks are shown to catch what they are meant to catch.

Running the models
------------------

The models are run outside CI with::

   make -C formal/murphi model

The target runs ``formal/murphi/run``, which takes each run in turn. It copies the model
into ``build/murphi`` with the run's constants set, generates the checker with
``rumur --threads 2``, compiles it with ``cc -O2 -mcx16 -lpthread`` and runs it with a
limit of 300 s. A run marked *pass* must end with no error. A variant must stop with the
named counterexample. Variants run on one thread, so that the trace is a shortest one,
and with symmetry reduction off, so that the trace names lanes, ports and buckets
directly. A missing tool, a checker that does not build, a time-out, an error in a
*pass* run and a variant that passes or fails with another error all fail the target.
The script ends with the line ``murphi: N passed, N failed`` and exits non-zero on any
failure. ``formal/murphi/run NAME ...`` runs single runs. Traces and logs are left in
``build/murphi/NAME.log``.

The figures below are from one run of ``make -C formal/murphi model`` on the build
machine with other jobs running (Rumur v2025.02.02, gcc 12). The whole target took
8 min 5 s of wall time, compilation included, and printed
``murphi: 13 passed, 0 failed``.

.. list-table::
   :header-rows: 1
   :widths: 26 30 14 12 10 8

   * - Run
     - Model and settings
     - Expected
     - States
     - Rules fired
     - Time
   * - bank_sweep
     - bank_pipeline, sweep ops
     - pass
     - 5,914,032
     - 27,685,012
     - 183 s
   * - bank_clear
     - bank_pipeline, clear ops, no sweep ops
     - pass
     - 1,456,044
     - 4,959,896
     - 31 s
   * - bank_no_h2
     - no H2 path
     - counterexample
     - 37,730
     - 44,935
     - 1 s
   * - bank_oldest_first
     - oldest matching source first
     - counterexample
     - 6,765
     - 7,051
     - 0 s
   * - bank_clear_direct
     - clear written from its own counter
     - counterexample
     - 4,050
     - 4,084
     - 0 s
   * - frames_reset
     - frame_messages, two lanes, lane resets, transmit side as one event per frame
     - pass
     - 913,986
     - 10,560,577
     - 69 s
   * - frames_transmit
     - frame_messages, frames from one lane, lane resets, full transmit side, 3-word FIFO
     - pass
     - 196,212
     - 2,068,506
     - 13 s
   * - frames_frozen_port
     - frame_messages, one port's bursts never end, no lane resets
     - pass
     - 59,097
     - 444,910
     - 5 s
   * - frames_no_stale_drop
     - no stale result count
     - counterexample
     - 238
     - 702
     - 0 s
   * - frames_reset_cuts_burst
     - buffer reset does not wait for bursts
     - counterexample
     - 944
     - 3,378
     - 0 s
   * - frames_reset_before_unseen
     - buffer reset does not wait for the arbiters' copy of the requests
     - counterexample
     - 957
     - 3,389
     - 0 s
   * - frames_shared_order
     - one order for both port readers, one port's bursts never end
     - counterexample
     - 71,868
     - 549,348
     - 11 s
   * - frames_cut_as_written
     - transmit reset counts only the frame partly handed over
     - counterexample
     - 3,430
     - 16,957
     - 0 s

Time is the checker's own figure. With both threads on, bank_sweep is the longest run
and has the least margin against the 300 s limit.

Bank pipeline
-------------

Model
~~~~~

Every rule of ``bank_pipeline.m`` except three requests is one clock edge of one bank,
as the Bank pipeline section of jolof-dedup specification gives it. An op loaded into
the bank input register at edge 0 has its read address sampled by the EBR at edge 1, is
in the EBR output register at edge 2, is compared in the cycle from edge 2 to edge 3,
loads R at edge 3, is written by the EBR write port and loads H1 at edge 4, and loads
H2 at edge 5. The compare takes the bucket from R, else H1, else H2, else the EBR output
register, by bucket index. A read sampled on the edge that writes the same bucket
returns an undefined bucket and is flagged. There is no other stall or bypass.

.. list-table:: State of the model
   :header-rows: 1
   :widths: 18 12 70

   * - Register
     - Loads at
     - Contents
   * - ``input``
     - edge 0
     - nothing, a probe (bucket, tag, sequence number), a sweep op or a clear op
   * - ``reading``
     - edge 1
     - the op, the bucket the EBR read, and the flag for a read on the writing edge
   * - ``output``
     - edge 2
     - the EBR output register, the same fields
   * - ``r``
     - edge 3
     - the op, its new bucket, hit, eviction and retired count
   * - ``h1``, ``h2``
     - edge 4, 5
     - valid, bucket index and bucket
   * - ``table``
     - edge 4
     - the EBR, written from ``r``
   * - ``reference``
     - compare
     - the table as it would be if every op had run alone, in issue order

At each edge the scheduler loads a probe of any bucket and tag, or nothing. Between two
edges a sweep request may arrive when none is waiting, a clear may be requested, and,
while no op is in flight, the time base may tick. A sweep op enters in a cycle without a
probe, or, after waiting the preemption limit, takes the slot of the next probe, which is offered again unchanged in
the next cycle. A clear issues one clear op per cycle into the input register and holds
off probes and sweep ops until the last clear op's write has landed. A way stores its
age rather than its stamp, and a tick ages every stored way, which is the same as
computing (now - stamp) in the compare cycle.

The model checks the following.

- Each op's hit, eviction and retired count and the bucket it writes equal those of the
  reference, which applies the same op to its own copy of the bucket in issue order.
- Every bucket of the EBR equals the reference, except the one that R is about to write.
- No compare takes the EBR data of a read sampled on the writing edge. The checker also
  stops on any read of an undefined value.
- Results leave R in issue order (a 1-bit sequence number).
- A sweep op waits no longer than the preemption limit, because its wait counter cannot
  hold more, and a probe refused for a sweep op is never refused again in the next
  cycle.
- Every state has a next edge (Rumur's deadlock check).

Values that no later compare can select are undefined in the model (EBR data under a
matching forwarding register, a forwarding register that no op in flight can still
select), so that dead copies do not multiply the states. A wrong choice there would make
the checker read an undefined value and fail, so it cannot hide a fault.

Size
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Quantity
     - Design
     - Model
     - Why the model size is enough
   * - banks
     - 8
     - 1
     - banks share the scheduler and the return path, and neither reads a bucket
   * - buckets
     - 512
     - 2
     - an op to the same bucket at every distance, with ops to another bucket in
       between, which must never be forwarded
   * - ways
     - 4
     - 2
     - lowest invalid way, oldest way, and the tie between two ways
   * - tag values
     - 2^52
     - 2
     - a hit and a miss in one bucket, so a stale bucket shows as a wrong result or a
       wrong written bucket
   * - ages
     - 16-bit stamps
     - 0 and 1
     - a window and a retire age of one tick make age 0 live and age 1 expired and old
       enough to retire
   * - sweep preemption
     - 64 cycles
     - 2 cycles
     - the sweep op both waits and preempts
   * - sequence number
     - 4 bits
     - 1 bit
     - a single lost, repeated or swapped result changes the expected bit

The pipeline is five registers deep and every distance from 1 to 4 between two ops to one
bucket, with any mix of probes, sweep ops and idle cycles in between, is reached.

What it leaves out
~~~~~~~~~~~~~~~~~~

- Sweep ops and clear ops are in separate runs (bank_sweep, bank_clear). Together they
  took 284 s for 13.8 million states, too close to the five-minute limit on a loaded
  machine. The sweeper is paused during a clear, so the two meet only in a
  pending sweep op that waits through the clear.
- The time base ticks only while no op is between the input register and R. An op takes
  its time in its compare cycle and the design's forwarded bucket carries stamps, so a
  tick between two colliding ops cannot change which source is right. A design that took
  ``now`` at two different stages of one op is not covered.
- Ages saturate at the retire age, so the wrap of the 16-bit time base, the sweeper's
  rate and changes of the window register are not modelled. They are arithmetic in the
  Sweeper and the wrap section of the specification.
- EV_LIVE needs a third tag in a bucket of two ways and is not reached.
- The eight lanes, the round-robin scheduler and the return path shared by the banks are
  not modelled. Results of one bank leave in issue order by construction. The order
  across banks rests on the equal path latency, which the top-level testbench asserts.
- Sweep requests arrive at any time, but one at a time, alternating between the two
  buckets, instead of once every 1,500 cycles.

Rules the specification must state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. R, H1 and H2 each hold a valid flag, the bucket index and the whole new bucket of
   every op, a probe that hits, a sweep op and a clear op included. A cycle with no op in
   compare loads R with the valid flag low.
#. The compare selects by bucket index, R first, then H1, then H2, then the EBR output
   register.
#. Every op writes its bucket back at edge 4, unchanged on a hit or on a sweep op that
   retired nothing.
#. A read and a write of one bucket on the same edge make the whole bucket undefined.
   Every EBR of a bank shares the address, so no way can be trusted.
#. Clear ops enter the bank input register, one bucket per cycle, behind every op
   already issued, and take the same forwarding. ``clear_busy`` falls after the write of
   the last clear op has landed.
#. An op's age tests and the stamp it writes use one value of ``now``.
#. A probe refused for a sweep op is offered unchanged and accepted in the next cycle.

Findings
~~~~~~~~

With these rules no run found an error. Each variant fails.

- Without H2, an op three cycles behind an op to its bucket takes the bucket read on the
  writing edge (bank_no_h2).
- With the oldest matching source first, an op two cycles behind takes a bucket that
  lacks the insert of the op one cycle behind, and writes that bucket back, so the
  insert is lost (bank_oldest_first).
- A clear driven into the EBR write port from its own counter, beside the pipeline, needs
  the write port in a cycle in which R writes an op issued before the clear
  (bank_clear_direct). Even with the port shared, that op's write would land after the
  clear of its bucket. Clear ops therefore go through the pipeline.

Counterexamples and test cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test cases are for the ``dedup_table`` unit testbench. Probes of one bank on
consecutive cycles come from different lanes. The testbench's EBR model must return
random data for a read sampled on the edge that writes the same address, because
inferred RAM in simulation returns old or new data and can hide the fault.

**bank_no_h2.** The checker's trace, with bucket and tag as the model names them:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Loaded into input
     - Event
   * - 0
     - A, bucket 0, tag 0
     -
   * - 1
     - B, bucket 1, tag 0
     - A's read address sampled
   * - 2
     - C, bucket 1, tag 0
     -
   * - 3
     - D, bucket 0, tag 0
     - A in R, a miss into way 0
   * - 4
     -
     - A's write lands on bucket 0 as D's read address is sampled, so D's read is
       undefined
   * - 5
     -
     - D in the output register, with R = C and H1 = B (bucket 1) and H2 = A (bucket 0)
   * - 6
     -
     - D's compare has only H2 to match, and without H2 it takes the undefined read

Test case *bank distance 3*. With the table cleared, four probes reach one bank on
consecutive cycles: A with signature S, B and C with a signature S2 of another bucket
of the bank, D with S again. A and B miss with EV_NONE, C and D hit. Three further probes
of new tags into S's bucket then miss with EV_NONE, which shows that the bucket holds S
once. The same is run with idle cycles in place of B and C.

**bank_oldest_first.** A (bucket 0, tag 0), B (bucket 0, tag 1) and C (bucket 0, tag 0)
are loaded at edges 0, 1 and 2. C compares with R = B and H1 = A, takes A's bucket, hits,
and writes back a bucket without tag 1.

Test case *bank newest source*. Probes with tags T0, T1, T0 of one bucket reach the bank
on three consecutive cycles, and a probe of T1 follows four or more cycles later. The
first two miss into ways 0 and 1 with EV_NONE, the third and fourth hit.

**bank_clear_direct.** Probes to bucket 0 are loaded at edges 0 to 3, the clear is
requested, and the first clear write finds R holding the probe of edge 0.

Test case *clear behind probes*. Probes are accepted in each of the four cycles before
``clear_req``, in separate runs with the request 1, 2, 3 and 4 cycles after the last
probe. No probe is accepted while ``clear_busy`` is high. After it falls, probes with
the same signatures miss with EV_NONE.

Frame messages
--------------

Model
~~~~~

Every rule of ``frame_messages.m`` is one event. A frame is a START word and an END
word. A message that its receiver does not expect in its present state stops the
checker.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Actor
     - State
     - Events
   * - lane, 2
     - up to two frames, each open, waiting to probe, waiting for its result, or
       forwarded with a state per port (pending, taking, done); mode (running, draining,
       held); the soft reset bit; the stale result count; one reader per port (idle,
       granted, streaming)
     - frame starts (a START with a frame open ends that frame as partial), frame ends
       good, open frame discarded (bad end, runt or oversize frame, clock loss), probe
       accepted, result, soft reset set and cleared, buffer reset, burst START and END
   * - table
     - results in flight per lane
     - results return in issue order as a hit, a miss to no port (a map of 0, or a frame
       that found no room at its START), or a miss to one port or both
   * - arbiter, 2
     - its registered copy of each lane's requests, the lane granted last
     - requests registered, grant with accept or refuse
   * - queue, 2
     - one frame, empty, reserved, writing, stored, or discarding its rest; whether the
       reader has handed over a START without its END
     - START or END handed over into the transmit FIFO, or in frames_reset the frame
       sent in one event
   * - transmit side, 2
     - the transmit FIFO's words, the MAC inside a frame
     - MAC takes a word, transmit reset set and cleared

The unexpected messages are a result with no frame waiting for it, a result for a frame
other than the oldest waiting one, a grant to a lane with no frame for that port, a
START into a queue that did not reserve it for that lane, an END into a queue not writing
that lane's frame, a START inside a frame on the wire, and an END with no frame on the
wire.

The model checks the following.

- Ownership. A frame is freed once, only when every port in its map has taken or refused
  it, and never under a running burst. From the grant to its END word a queue's write
  side belongs to one lane reader, whose burst runs without a gap.
- Data. A port takes each lane's frames in arrival order, each frame at most once, and
  only a frame still held by the lane, never one freed or dropped by a reset. The
  results in flight equal the lane's stale count plus its frames waiting for a result.
- Transmit reset. Every frame that it discards is counted once.
- Deadlock. Rumur's deadlock check, and the liveness property that from every state
  every lane and port can still go idle. In frames_frozen_port one port's bursts never
  end, so the deadlock check is off, and the other port must still take every frame
  that the lanes hold for it. No lane may hold that port while it waits for the stuck
  one.

The arbiters work from a registered copy of the requests, which lags the lanes' own
requests by any number of events. That covers every fixed delay of the design's
register.

Size
~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - Quantity
     - Design
     - Model
     - Why the model size is enough
   * - lanes
     - 8
     - 2
     - two lanes meet at each arbiter, and each takes only its own results
   * - tool ports
     - 2
     - 2
     - a mirrored frame, and one port busy while the other is free
   * - frames per lane
     - about 8 KB
     - 2
     - a frame taken by one port while the next waits for the other, and a stale and a
       new probe outstanding together
   * - outstanding probes
     - 15
     - 3
     - stale and new probes together reach the limit
   * - queue
     - 16 KB
     - one frame
     - a full queue refuses
   * - transmit FIFO
     - 512 words
     - 2 words, 3 in frames_transmit
     - a whole frame waits behind the frame on the wire

What it leaves out
~~~~~~~~~~~~~~~~~~

- The interleavings are split over three runs. Two lanes with the full transmit side
  ran past five minutes even without lane resets, so frames_reset reduces the transmit
  side to one event per frame, frames_transmit takes frames from one lane only (the
  other lane can still be reset), and frames_frozen_port has no lane resets.
- Frame lengths, WT_MID words, ``req_bytes`` and the reservation in words. The model
  checks that a grant finds a frame waiting for that port. That is the frame its request
  named, because a reader's head frame changes only at a grant to its port or at the
  buffer reset.
- Cycle timing: the start of a burst within two cycles, the lock step of a mirrored
  burst, latency, and transmit FIFO underrun.
- The link state. A grant may be refused at any time, for a full queue or a link down.
- Words that were already in the crossing FIFO when ``lane_hold`` rose, lane enable,
  the core reset and the table clear.
- Overflow of the lane's list of frames. A lane holding two closed frames takes no START.
  In the design the decision FIFO must hold every frame that ends while
  the table takes no probe. A table clear stops it for about 516 cycles, in which a
  minimum-size frame ends every 63 cycles at line rate, so up to 9 frames per lane must
  wait to probe.

Rules the specification must state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. In the cycle ``lane_hold`` rises, the lane adds every probe accepted and not yet
   answered to a stale count. While the count is above zero, each result for the lane is
   dropped and decrements it. The count survives the buffer reset and the end of the
   soft reset. Results that return during the drain are therefore dropped, and a frame
   waiting for its result counts CNT_RESET_DROP, not CNT_DUPLICATE or CNT_FORWARDED.
#. The sequence number is not reset by a lane soft reset, and the limit of 15
   outstanding probes counts stale probes.
#. From ``lane_hold`` the lane offers no probe and lowers its requests. It takes every
   grant, in the drain too. The buffer reset waits until both port readers are idle and
   until no grant can still arrive, that is, until the arbiters' registered copy of the
   lane's requests is low.
#. An arbiter grants only on its registered copy, clears that copy for the lane at the
   grant, and grants the lane on that port again only from a copy taken after the grant.
#. From the grant to its END word the queue's write side belongs to the granted lane,
   and the burst has no gap.
#. A frame's buffer space is freed when every port in its map has read its END word or
   refused it.
#. Each port reader takes the lane's oldest frame still pending for its own port.
#. A lane whose two readers wait on different frames raises one request at a time and
   switches between them. Both requests are raised together only for one frame.
#. The egress map is read when the result arrives. A miss of a frame that found no room
   frees it at its result.
#. A transmit reset makes the queue drop the rest of a frame it was handing over. If that
   frame's burst is still arriving, the write side stays busy until its END word, its
   words are dropped, and its reservation is released at the END word.
#. Every frame that a transmit reset discards counts CNT_TX_CUT once, whether it was on
   the wire, whole in the transmit FIFO, or partly handed over.

Findings
~~~~~~~~

With these rules no run found an error. Each variant fails.

- The buffer reset must wait for the arbiters' copy of the requests as well as for the
  bursts. Otherwise a grant from the copy reaches a lane that has already emptied its
  buffer (frames_reset_before_unseen).
- A buffer reset that does not wait for the bursts leaves a queue reserved or half
  written for a reader that no longer exists, and that port never grants again
  (frames_reset_cuts_burst).
- Without the stale count a result of a probe issued before the reset reaches a lane
  with no frame waiting, or is taken for a newer frame (frames_no_stale_drop).
- With one order for both readers a frame waiting for a stuck port holds the lane's
  later frames from the free port (frames_shared_order).
- A transmit reset that counts only the frame partly handed over loses, uncounted, a
  whole frame already in the transmit FIFO (frames_cut_as_written). The burst fills the
  queue and the transmit FIFO three times faster than the port sends, so the FIFO
  usually holds whole frames. The specification's ``frame_sent`` and ``frame_cut``
  reports from ``tool_tx_port`` give the count of rule 11.

Counterexamples and test cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**frames_no_stale_drop.** Lane 0 receives a frame, its probe is accepted, the soft reset
is set, the buffer is reset, and the result arrives.

Test case *stale result* (``tap_lane`` testbench). A frame F1 probes. ``soft_reset`` is
high for one cycle before F1's result returns. F1's result, a hit, is returned after the
lane has left the reset, followed by a second frame F2 that probes and misses. F1 counts
CNT_RESET_DROP once and never CNT_DUPLICATE. F2 counts CNT_FORWARDED and is offered to
its ports. The same is run with F1's result returned during the reset.

**frames_reset_cuts_burst.** Lane 0 has a frame forwarded to port 0 and its request is
registered. The soft reset is set, the grant with accept arrives in the drain, and the
buffer is reset while the queue waits for the burst.

**frames_reset_before_unseen.** As above, but the buffer is reset before the grant, which
then finds no frame.

Test case *grant during lane reset* (``tap_lane`` with ``egress``). A lane with one frame
for port 0 raises its request. In separate runs ``soft_reset`` rises in the cycle of the
grant and in each earlier cycle in which the arbiter's copy still shows the request. In
every run the lane takes the grant, the burst runs from START to END with no gap, the
buffer is reset only after the END word and after the copy shows the request low, the
frame leaves port 0, and port 0 then grants another lane.

**frames_shared_order.** Lane 0 holds a mirrored frame and a frame for port 1, lane 1 a
frame for port 1 and a mirrored frame. Port 1 grants lane 0 and that burst never ends.
Lane 1's mirrored frame can then never reach port 0.

Test case *port independence* (top level). Lane 1 sends a 2,000-byte frame to port 1
only, which holds port 1's write side for about 500 cycles. During it lane 0 receives a
frame mapped to both ports and then a frame mapped to port 0 only. Both of lane 0's
frames start on port 0 within the arbitration latency, without waiting for port 1. The
mirrored frame reaches port 1 after lane 1's burst, and each port sends lane 0's frames
in arrival order.

**frames_cut_as_written.** Lane 1 forwards a frame to port 0. The burst ends, the queue
hands the START and the END into the transmit FIFO, and the transmit reset rises while
the whole frame is still in the FIFO.

Test case *transmit reset with a whole frame queued* (top level). Port 0 sends a 1,518-byte
frame, and a 64-byte frame is handed whole into the transmit FIFO behind it. The transmit
reset of port 0 rises while the first frame is on the wire. Both frames count CNT_TX_CUT,
neither counts CNT_TX_FRAMES, and the frames of the queue behind them are sent after the
reset ends.
