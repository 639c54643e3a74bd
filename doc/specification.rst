jolof-dedup specification
=========================

Design
------

jolof-dedup is the duplicate-removal image of a ten-port gigabit packet broker. It runs
on an LFE5U-85F, speed grade 8, in the CABGA381 package (83,640 LUT4, 208 DP16KD, four
PLLs) and uses no multipliers. Eight RGMII tap ports receive SPAN and tap copies of
traffic. The image drops every packet whose masked signature matches an entry younger
than the window, from any tap, and sends the rest unchanged to two RGMII tool ports. A
board controller sets registers and reads counters over QSPI, and the image reaches the
ten PHYs over one MDIO bus.

Each tap feeds one lane. The lane stores the raw frame, hashes its masked bytes into a
64-bit signature while the frame arrives, and sends one probe to the duplicate table when
the frame ends with a good FCS. A hit drops the frame. A miss inserts the signature, and
the frame is offered to each tool port in the lane's egress map. Nothing ahead of the
probe pushes back on the receive path, so a frame is lost before its duplicate check only
for a counted cause that cannot occur at the rated load.

.. list-table:: Units
   :header-rows: 1
   :widths: 14 6 18 8 54

   * - Module
     - Count
     - Clocks
     - EBRs
     - Contents
   * - ``tap_rx_port``
     - 8
     - ``rx_clk[i]``, ``clk_core``
     - 0
     - DELAYG and IDDRX1F on RXD and RX_CTL, receive MAC, packer, 16 x 35 crossing FIFO
       in distributed RAM, clock-rate monitor, reset synchronizers
   * - ``tap_lane``
     - 8
     - ``clk_core``
     - 4 each
     - word intake, parser, field mask, CRC-64 signature, 8 KB frame buffer, decision
       FIFO, two per-port readers, probe issue, result matching
   * - ``dedup_table``
     - 1
     - ``clk_core``
     - 64
     - probe scheduler, distance registers, eight table banks with forwarding, age
       sweeper, time base, table clear
   * - ``egress``
     - 1
     - ``clk_core``
     - 16
     - two per-port round-robin arbiters, two 16 KB tool queues, queue readers
   * - ``tool_tx_port``
     - 2
     - ``clk_core``, ``clk_tx``
     - 1 each
     - 512 x 36 crossing FIFO, transmit MAC, ODDRX1F on TXD, TX_CTL and TXC, in-band
       link monitor
   * - ``control``
     - 1
     - ``clk_core``, ``qspi_sck``
     - 3
     - QSPI slave, register file, statistics counters (two EBRs for the counts, one for
       the pending-count table), MDIO master, link poll, interrupt
   * - ``clock_reset``
     - 1
     - all
     - 0
     - EHXPLLL, reset synchronizers
   * - ``jolof_top``
     - 1
     -
     - 0
     - pins, I/O buffers for QSPI and MDIO, instances

The image uses 117 of the 208 EBRs and, at full size on 31eccbe, 47,359 of the 83,640
LUTs (57 %). The requirements estimate 50,500 LUTs with 5,200 for the table, but each of
the eight banks takes about 2,000 LUTs (forwarding muxes, way replacement, tag compares,
age tests and oldest-way choice) and the table about 17,700 in all. The byte-range
blanking to be added later grows the lanes by at most a tenth.

The EBRs of the 85F lie in rows R22, R46, R70 and R82. Two table banks take the middle of
each row, with each bank's compare loop in the slices beside its eight EBRs. Lane buffers
take the row ends nearest their pins, and the queues and statistics take what remains
near the middle. The buses that cross the die (probe, result, grant) are registered at
both ends.

Frame path
----------

Receive
~~~~~~~

The receive MAC runs in the tap's own ``rx_clk`` at one byte per cycle. The IDDRX1F
outputs pass two fabric registers before the MAC, so that the placer can set the first
beside the pins and the second beside the MAC. A port placed far from its pins then has
none of the MAC's decode behind the long route. The second register holds the byte,
RX_DV, RX_ER and the SFD and preamble compares. The MAC strips any number of 0x55 bytes
and the 0xD5 SFD and nothing else, so the stored frame keeps its four FCS bytes. It checks the FCS
and packs four bytes into a word, which goes into the crossing FIFO with its type code.
Every frame begins with a WT_MARK written in the cycle that the MAC sees RX_DV rise, except
a burst of RX_DV one byte long, which writes its WT_ERR in that cycle instead. The packer holds each word until it knows whether the word is the
last, so a good frame is always MARK, START, MID..., ENDn, and a good frame of 5 to 8
bytes is MARK, START, ENDn. A bad frame ends with one WT_ERR. After its reset ends, the MAC waits one edge and then
for RX_CTL low before it accepts a start of frame.

The lane reads one word per core cycle whenever the FIFO presents one and never stalls
it. A tap fills the FIFO at 31.25 M words/s and the lane drains it at 93.75 M words/s.

Gap and preamble
~~~~~~~~~~~~~~~~

A receiver cannot rely on the 12-byte gap and the seven preamble bytes that a
transmitter sends. IEEE 802.3, IEEE Standard for Ethernet, Clause 4.4.2 lets the gap
between two frames, from the last FCS bit to the first preamble bit, shrink to 64 bit
times (8 bytes) at the GMII receive signals of a 1 Gb/s DTE, through variable network
delays, added preamble bits and clock tolerances. Clause 35 (Reconciliation Sublayer and
GMII) does not require the PHY to deliver the whole preamble, so PHYs and repeaters on
the way may shorten it and only the SFD is certain. The receive MAC accepts less than
either:

- One idle byte between frames. The cycle in which the MAC samples RX_DV low ends the
  frame and writes its end word, and the MAC is then in RX_IDLE, where RX_DV high on the
  next edge starts a frame and writes its WT_MARK. The gap is therefore one RXC cycle
  (8 ns) with RX_DV low, whatever its RX_ER.
- The SFD alone. The MAC skips any number of 0x55 bytes, none included, and takes the
  frame's data from the byte after the first 0xD5.

Input below these limits loses frames, and each is counted:

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Input
     - MAC
     - Count
   * - no idle byte between two frames
     - one frame from the first frame's data to the end of the second, the second's
       preamble and SFD taken as data, ended by ERR_FCS
     - CNT_FCS_ERROR once for both, which started as one frame
   * - a byte other than 0x55 or 0xD5 before the SFD, or RX_DV low before it
     - ERR_RX, the rest of the burst discarded
     - CNT_RX_ERROR

Frames of 64 bytes or more write at most 17 words per 66 RXC cycles, about a third of
what the lane reads. Shorter bursts of RX_DV write more words per byte. In the table
below, t is the edge at which the MAC takes a burst's first byte, and RX_DV is high for
L edges, so the idle byte after the burst is taken at t + L.

.. list-table:: Words written by one burst
   :header-rows: 1
   :widths: 24 22 54

   * - First byte
     - L = 1
     - L of 2 or more
   * - 0xD5
     - ERR_SHORT at t
     - WT_MARK at t, then the frame's words (Receive). A burst of four bytes or fewer
       after the SFD ends with ERR_SHORT at t + L, or ERR_RX if it had RX_ER.
   * - 0x55
     - ERR_RX at t
     - WT_MARK at t, then ERR_RX at the first byte other than 0x55 or 0xD5, or at t + L
       if RX_DV falls first. An SFD continues the burst as in the row above.
   * - any other byte, or RX_ER
     - ERR_RX at t
     - WT_MARK at t, ERR_RX at t + 1

A burst of one byte can be decided in its first cycle because the first capture register
already holds the next byte's RX_DV. Its WT_ERR has the cause that the same byte would
give in a longer burst. A hold that reaches the MAC on the edge after such a burst finds
nothing open, so the burst counts by its cause and not as CNT_PARTIAL or CNT_RESET_DROP.

Inside a frame the START and every MID come at least four edges after the word before
them, and the closing word (ENDn, or a WT_ERR of ERR_FCS, ERR_RX or ERR_SHORT) comes at
t + L, which can be the edge after the last full word. A burst from its SFD therefore
writes 1 word when L is 1, 2 words when L is 2 to 5 and 1 + ceil((L - 1) / 4) words when
it is longer.
Bursts are separated by at least one idle edge, so a burst and its gap take at least
L + 1 edges. A burst of one byte then writes one word in two edges, a burst of two bytes
two words in three, and every longer burst less. The densest input at the pins is
therefore two-byte bursts one idle byte apart, which write 2 words per 3 RXC cycles
(83.3 M words/s), and any n consecutive RXC edges hold at most

.. code-block:: text

   W(n) = min(n, floor((2n + 4) / 3)) words.

The 4/3 word above the long-run rate is reached by a window that starts on a frame's
last full word and its closing word and ends on the WT_MARK and ERR_RX of a two-byte
burst. A frame of five bytes after its SFD, a one-byte gap and a two-byte burst of other
bytes, for example, write START, ERR_FCS, WT_MARK and ERR_RX on four consecutive edges.

The hold adds no word to these figures. While the MAC is held it writes a held WT_MARK
on the first edge of each burst and nothing else, one word in at least two edges. The
first held edge writes ERR_CUT only while a burst that wrote a WT_MARK is still open
(states RX_PREAMBLE and RX_DATA, or an ERR_RX still owed), and it takes the place of that
burst's closing word. After the release, RX_WAIT_IDLE writes held marks only, and the
MAC returns to RX_IDLE on an idle edge. The FCS check swaps one closing word for another
and writes none of its own. ERR_OVERFLOW words follow only a word that found the FIFO
full, which the fill bound below rules out.

Lane
~~~~

A WT_MARK opens a frame, and its data begins with its WT_START. A frame is written into
the 8 KB buffer only if, at its START, the buffer has room for ``max_frame`` bytes.
Whether or not it was stored, the frame is parsed and hashed with the mask value and the
applied byte ranges taken at its START.

A good frame (ENDn) is checked for length. Below 64 bytes including the FCS it counts
CNT_RUNT and never probes. Above ``max_frame`` (taken at its START) it has been
truncated in the buffer, counts CNT_OVERSIZE and never probes. A good frame in range
counts CNT_RX_GOOD and probes exactly once, in arrival order. A WT_ERR ends a frame and
counts by its cause, whether or not a frame was open. A WT_MARK while a frame is open
ends the open frame as CNT_PARTIAL, and so does a second WT_START in one frame. A
WT_START with no open frame opens one. WT_MID and WT_ENDn words with no open frame are
the tail of a frame already counted and are skipped without a count. How the lane counts
frames cut by a clock loss or by its own reset, and skips their tails, is given under
Counters.

The probe carries the signature and a 4-bit sequence number that increments per
accepted probe. A lane has at most 15 probes outstanding. Results return in issue order,
and the lane takes those with its own lane number.

A hit counts CNT_DUPLICATE and frees the frame. A miss of a stored frame counts
CNT_FORWARDED and offers the frame to the ports in the egress map read at that moment
(a map of 0 frees it). A miss of a frame that found no room counts CNT_BUFFER_FULL
instead.

Egress
~~~~~~

Each lane has one reader per tool port. A reader asks its port for the lane's oldest
frame that has the port in its map and that the port has not yet taken or refused. Each
port has its own round-robin arbiter over the eight lanes. When the port's queue write side is free, the arbiter
grants one lane and, in the same cycle, either reserves the frame's words in the queue
or refuses it. A refused frame is dropped for that port only and counted CNT_QUEUE_FULL,
or CNT_PORT_DOWN when the port's link is down (link down takes precedence). After an
accepted grant the reader streams the frame into the queue at one word per cycle. A
frame's buffer space is freed when every port in its map has taken or refused it.

When both arbiters grant one lane in the same cycle, the two bursts run in lock step, so
a mirrored frame starts on two idle ports together. When one port is busy, the other
port's reader proceeds alone.

The two readers of a lane share its ``req_last``. While both want different frames, the
lane raises one request bit at a time and passes the bus to the other reader every
SHARE_CYCLES = 8 core cycles, whatever the ports do. When the reader holding the bus
leaves REQUEST, the bus passes in the same cycle. A reader whose head frame the other
reader is still fetching holds its request back for that fetch, at most 4 cycles, so
that both ports can grant the frame together. A reader in REQUEST whose lane runs
therefore sees its request bit low for at most 8 consecutive cycles (85.3 ns).

The bound does not depend on the register stages between lane and egress. Let A be the
number of registers that grant and accept pass through on arrival in the lane, and S the
number of cycles for which an arbiter skips a lane that it has granted. A reader leaves
REQUEST only on its own grant, two plus A cycles after the arbiter's decision, and its
request reaches the arbiter a cycle after that, so S must be at least A + 2 and the
arbiter never grants a request twice. Neither count enters the turn. They do enter the
first grant on an idle port that no other lane requests, which reaches a reader at most
8 + 2 + A cycles after it enters REQUEST: the turn, the egress input register, the grant
register and the A arrival registers. With A = 0 and S = 2 this is 10 cycles (107 ns),
and with A = 1 and S = 3 it is 11 cycles (117 ns).

On a busy port the wait for a grant also depends on the other lanes. Each lane therefore
also raises ``req_wait[p]`` while its port-p reader is in REQUEST and the lane runs, in
either reader's turn. The arbiter registers it on arrival like the request and chooses
the lowest lane at or above its pointer whose ``req_wait`` is high and that it does not
skip. When that lane's request bit is up, the arbiter grants it as above and the pointer
moves past it. When the bit is down, the port holds. It grants nothing, counts no
refusal and keeps its pointer until the bit comes up, the lane leaves RUN or a lane
nearer the pointer starts to wait. Both bits pass one register, so a hold on one lane
lasts at most 8 cycles, the request bus bound.

The arbiter sees a reader's ``req_wait`` one cycle after the reader enters REQUEST, and
from then on the lane is a candidate in every cycle until its own grant. The skip never
hides it, because a granted reader passes SCAN and FETCH before it is in REQUEST again.
Every lane granted meanwhile lies between the pointer and the waiting lane, and the
pointer moves to the lane after it, so each such grant brings the pointer closer. The
distance is at most NUM_TAPS - 1 = 7, and at most 6 after a grant to any other lane,
even one decided in the cycle the reader enters REQUEST, before the arbiter sees it.
Port p therefore grants other lanes at most 7 times, with or without accept, from the
cycle after ``req_wait[l][p]`` rises until ``grant[l][p]``. Counted over every cycle
that the reader spends in REQUEST, two more can fall in the wait. A grant decided in the
cycle before the reader entered REQUEST arrives in its first cycle, and one decided in
the cycle after a refusal of the lane itself arrives before the reader leaves REQUEST.
That count is therefore at most 9.

The cycle bound follows for a wait in which no lane leaves RUN. From the cycle in which
the arbiter sees the wait to its decision for the lane, every cycle is a hold, a
decision or a cycle in which the write side is busy. A grant with accept of an n-word
frame keeps the write side busy for n + 3 cycles, because the first word reaches the
egress four registers after the decision (the grant register, the lane's arrival
register, the lane's burst register and the egress input register). The next decision
can therefore come n + 4 cycles after it, 504 cycles for a 2,000-byte frame. A refusal
takes only its decision cycle. A hold ends with a decision, or earlier when a lane
nearer the pointer starts to wait and is chosen instead. Each of the at most 7 lanes
granted meanwhile starts to wait only once before its grant, so there are at most 15
holds, one before each of the 8 decisions and one cut short by each of the 7 lanes. The
arbiter therefore decides for the lane within 15 x 8 + 8 + 7 x 503 = 3,649 cycles, and
with the grant register and the lane's arrival register the grant reaches the reader at
most 3,651 cycles (38.9 µs) after it entered REQUEST. A lane reset can withdraw a chosen
lane and so add holds, but not grants. The first grant on an idle port is one hold and
one decision, 11 cycles as above.

The egress takes each burst on trust. It reserves ``last + 1`` words with the
``req_last`` that it registered for the decision and ends the port's write on the end
word, so a burst of any other length would block the port or leave its free count
wrong. The lane keeps this burst contract, which sby proves unbounded on ``tap_lane``
by k-induction (the burst contract proof, in ``make formal``). Under the two grant
rules that the egress is proved to keep, a grant with accept that reaches the lane in
cycle g is answered by exactly L + 1 burst words in cycles g + 2 to g + 2 + L, where L
is the lane's ``req_last`` in cycle g - 2. The first word is WT_START, the last an end
word and the others WT_MID, and no burst word leaves in any other cycle. The egress's
own side is proved by k-induction on the egress, with these lane guarantees as
assumptions (the egress queue proof, in ``make formal``). Every queue write lands in
the latest reservation and never on the word read in that cycle, which the queue
memory's ``no_rw_check`` relies on. The write ends on exactly the word reserved last,
every reserved word returns to the free count when it is read, and the two bursts of a
mirrored frame are written in the same cycles.

Each queue's reader starts a frame into the transmit FIFO as soon as its first word is
stored, because the burst fills the queue three times faster than the port sends.
Frames already queued when the link goes down are still sent.

Transmit
~~~~~~~~

The transmit MAC reads its crossing FIFO in ``clk_tx``. A frame starts when a START word
is present. It sends seven 0x55 bytes, 0xD5, the frame bytes as stored (the FCS is not
recomputed) and at least 12 bytes of IFG. A WT_ERR word, or an empty FIFO in mid-frame,
ends the frame with TX_ER for one cycle.

Tool-port link
~~~~~~~~~~~~~~

Each tool port's ``link_up``, which the egress and the registers see, is chosen by the
port's LINK_SOURCE field from three signals: the in-band monitor's output in
``tool_tx_port``, a constant 1, or the polled link from ``link_poller`` in the control
unit. The choice is a multiplexer in ``jolof_top``. The in-band monitor runs whatever the
source, and the rules each source follows, with the default and its reason, are given in
jolof-dedup interface, Tool-port link.

The in-band monitor samples the tool port's RXC, RX_CTL and RXD as data through two-flop
synchronizers in the core, in windows of 24 core cycles. A window fails when RXC did not
toggle in it, or when most of its samples taken with RX_CTL low fail to show the RGMII
in-band status RXD[0] = 1 (link) and RXD[2:1] = 10 (1000 Mb/s). It passes when most of
those samples show it. A window with no sample at RX_CTL low, inside a long frame,
neither passes nor fails. Its output rises after 16 consecutive passing windows
(4.1 µs) and falls after two consecutive failing windows (512 ns).

``link_poller`` sits between the register file and the MDIO master. A host command from
MDIO_CMD is held in its own register until the master is idle, and whenever the master
is idle a held host command is started ahead of any due poll. A round timer of 15 bits
marks every port due when it wraps, when a core reset ends and after a write to
LINK_SOURCE or TOOL_PHY. The lowest due port on source 2 is read next, and a port that
leaves source 2 is no longer due. An operation takes the wait for the next falling
``mdc`` edge (at most 48 core cycles) and 64 MDC periods of 48 cycles, at most 3,120
core cycles or 33.3 µs. A round, with one host command ahead of each of its two reads,
takes at most four operations (133 µs), so it ends before the next round starts 32,768
cycles (349.5 µs) later.

The master is reset by the board reset alone, so a core reset does not cut its
operation (see Reset of one domain). The first round after a core reset therefore
waits for the rest of an operation that the reset cut, less than one operation, and
takes at most five operations (166.4 µs). ``running`` is clear after the reset, so the
cut operation's result sets no link and never reaches MDIO_STATUS.

Every completed read of register 1 at the address in TOOL_PHY of a port on source 2,
whether the poll or the host started it, loads that port's polled link with bit 2 of the
value, or 0 when the value is 0xFFFF. The host's read data is kept apart, so
MDIO_STATUS never shows a poll's value. A write to LINK_SOURCE or TOOL_PHY marks the
running operation stale, so a read that was addressed under the old settings sets no
link. The polled link of a port on another source is held at 0.

Internal formats
----------------

Crossing FIFO word
~~~~~~~~~~~~~~~~~~

The word (``fifo_word_t``) is ``{kind[2:0], data[31:0]}``, 35 bits, so a 512-deep FIFO
fits one DP16KD in 512 x 36 mode, as the transmit FIFO does. The receive FIFO is 16 words
of distributed RAM. Frame byte 0, the first byte after the SFD, is
``data[7:0]``, byte 1 is ``data[15:8]``, and so on. The same word is used in the
crossing FIFOs, the lane bursts, the tool queues and the transmit FIFOs.

.. list-table:: Word types
   :header-rows: 1
   :widths: 10 16 74

   * - kind
     - Name
     - Meaning
   * - 0
     - WT_START
     - first 4 bytes of a frame, more follow
   * - 1
     - WT_MID
     - 4 bytes, more follow
   * - 2
     - WT_ERR
     - the frame ended badly and is discarded, ``data[2:0]`` gives the cause. In a queue
       or transmit FIFO it aborts the frame with TX_ER.
   * - 3
     - WT_MARK
     - a frame starts on the tap, written ahead of its other words. ``data[0]`` = 1
       when the MAC is held and writes nothing else for the frame. A burst of one byte
       writes no mark unless the MAC is held. Never stored or forwarded.
   * - 4 to 7
     - WT_END1 to WT_END4
     - last word with 1 to 4 valid bytes (low bytes first), frame good (FCS good, no
       RX_ER)

.. list-table:: Error causes of a WT_ERR word
   :header-rows: 1
   :widths: 10 18 52 20

   * - data[2:0]
     - Name
     - Cause
     - Lane counter
   * - 0
     - ERR_FCS
     - FCS error
     - CNT_FCS_ERROR
   * - 1
     - ERR_RX
     - RX_ER during the frame, or a first non-0x55 byte other than 0xD5
     - CNT_RX_ERROR
   * - 2
     - ERR_OVERFLOW
     - the FIFO was full when a word had to be written. The rest of the frame is
       dropped and the ERR word is written as soon as there is room.
     - CNT_FIFO_OVERRUN
   * - 3
     - ERR_SHORT
     - the frame had 4 bytes or fewer, so no START was written
     - CNT_RUNT
   * - 4
     - ERR_CUT
     - a hold reached the MAC in mid-frame (lane reset, lane disabled or ``clk_ok`` low)
     - CNT_RESET_DROP while the lane is in reset, else CNT_PARTIAL

A frame that ends badly for more than one reason carries one cause, chosen in the order
ERR_CUT, ERR_OVERFLOW, ERR_RX, ERR_SHORT, ERR_FCS. A frame of 4 bytes or fewer with RX_ER, or a
preamble without its SFD, is therefore counted as a receive error, not a runt.

ERR_OVERFLOW cannot occur for any input at a tap's pins while its RXC stays within
125 MHz +-100 ppm, because the crossing FIFO never fills (Crossing FIFO and probe
backlog). It is kept as a check.

Probe and result
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Field
     - Bits
     - Contents
   * - ``probe_t.sig``
     - [67:4]
     - the 64-bit signature S
   * - ``probe_t.seq``
     - [3:0]
     - sequence number, one more for each accepted probe of the lane
   * - ``result_t.lane``
     - [9:7]
     - lane that issued the probe
   * - ``result_t.seq``
     - [6:3]
     - the probe's sequence number
   * - ``result_t.hit``
     - [2]
     - 1 when a live way held the tag
   * - ``result_t.evict``
     - [1:0]
     - EV_NONE (0) no valid way overwritten, EV_EXPIRED (1) a valid way that was not
       live, EV_LIVE (2) a live way. Always EV_NONE on a hit.

The probe path crosses the die, so it is a credit link registered at both ends.
``probe_valid`` is a one-cycle pulse from a lane flop that pushes ``probe`` into the
lane's two-entry edge queue at the table, and it is never refused. The lane starts with
two credits after the core reset, spends one per probe and gets one back for each
one-cycle ``probe_credit`` pulse, which the table sends when it takes that lane's probe
from the queue. A lane soft reset leaves the credits and the queued probes alone, and
their results return as stale. The lane is given by the port index. ``result_valid`` is
a broadcast to all lanes, at most one result per cycle. Each lane passes the result and
``probe_credit`` through two registers on arrival, the second keeping only results with
its own lane number, so the route across the die runs from register to register with
no logic on it wherever the placer sets them.

Egress request, grant and accept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Signal
     - From
     - Meaning
   * - ``req[l][p]``
     - lane
     - lane l asks port p for the head frame of its port-p reader
   * - ``req_wait[l][p]``
     - lane
     - lane l's port-p reader is in REQUEST and the lane runs, whether or not
       ``req[l][p]`` is up. ``req[l][p]`` implies ``req_wait[l][p]``.
   * - ``req_last[l]``
     - lane
     - index of the requested frame's last word, 15 to 499 (64 to 2,000 bytes, FCS
       included)
   * - ``grant[l][p]``
     - egress
     - one-cycle pulse, port p serves lane l
   * - ``accept[l][p]``
     - egress
     - in the grant cycle, 1 when the queue reserved ``req_last`` + 1 words, 0 when it
       refused

A frame of n bytes has ceil(n / 4) words, numbered from 0, so it needs exactly
``req_last`` + 1 words. The egress registers ``req_last`` on arrival with no logic in
front and admits the frame when ``req_last`` is less than the free words. The value is
defined only while a request bit of the lane is high. The lane chooses it from the
reader states and the bus owner rather than from the request bits, so it may change
while no bit is high.

One ``req_last`` serves both ports of a lane. When both request bits are high they name
the same frame. When the two readers wait on different frames, the lane raises one
request bit at a time and passes the bus between them as given in Egress, so neither
port waits on the other for longer than that bound.

A reader's head frame changes only when that port grants it, so a grant always refers to
the head frame of the lane's reader for that port. The arbiter works from a registered
copy of the requests, so a grant can arrive after the lane has lowered the request. The
lane takes every grant all the same, including one that arrives while its own reset is
waiting for bursts to end. The arbiter grants a lane on a port only while it sees that
request, and not again until the lane's request can reflect the previous grant.

Burst into the queues
~~~~~~~~~~~~~~~~~~~~~

After a grant with accept, the reader drives ``burst_valid[p]`` and ``burst_word[p]``
with the frame from START to ENDn, one word per cycle with no gaps, starting no later
than two cycles after the grant. The queue's write side is busy until the END word. A
burst never carries WT_ERR, because only good frames are forwarded and a lane reset waits
for every burst to end.

The buffer is 1,024 lines of 64 bits in four EBRs used as two pairs. The intake writes
one 32-bit word per cycle into one half of a line. The two readers read a whole line on
alternate cycles, so each gets two words every two cycles, enough for one word per cycle
without a second copy of the buffer.

Transmit FIFO word
~~~~~~~~~~~~~~~~~~

The queue reader hands ``fifo_word_t`` words to ``tool_tx_port`` with valid and ready.
``word_ready`` is low while the transmit side is in reset or held. The transmit MAC reads
TXD bytes from ``data[7:0]`` upwards and takes the valid byte count from WT_ENDn.
``tool_tx_port`` reports the fate of each frame to the queue by a one-cycle pulse in the
core, ``frame_sent`` when the frame's last byte has left the transmit MAC without TX_ER,
``frame_cut`` when a transmit reset has lost it and ``frame_abort`` when the transmit
MAC has ended it with TX_ER for a WT_ERR word or an empty FIFO. The queue counts them as
CNT_TX_FRAMES, CNT_TX_CUT and CNT_TX_ABORT.

Signature
---------

CRC
~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Parameter
     - Value
   * - Catalogue name
     - CRC-64/ECMA-182
   * - Polynomial
     - 0x42F0E1EBA9EA3693
   * - Initial value
     - 0
   * - Reflected in, reflected out
     - no, no
   * - Final XOR
     - none
   * - Check (ASCII "123456789")
     - 0x6C40DF5F0B497347
   * - Bit order
     - each byte most significant bit first
   * - Word order
     - ``data[7:0]``, ``data[15:8]``, ``data[23:16]``, ``data[31:24]``

The lane updates the CRC 32 bits per core cycle. The signature S is the CRC register
after the closing word.

Hashed stream
~~~~~~~~~~~~~

The hashed stream is the frame from byte 0 to ``hashed_end - 1``, never the FCS, in
order, with masked fields and blanked bytes set to zero and removed VLAN tags left out. It is followed by
zero bytes up to a multiple of four bytes and then by the closing word, which is the
number of hashed bytes before the zero padding as a 32-bit value fed most significant
byte first. Tags sit at whole words 3 and 4 of the frame, so removing them keeps the rest
word-aligned.

Parser
~~~~~~

The parser works on the received frame without its FCS, N bytes.

- If bytes 12 and 13 are 0x8100, 0x88A8 or 0x9100, a tag sits at bytes 12 to 15. If so
  and bytes 16 and 17 are also one of these, a second tag sits at bytes 16 to 19. At most
  two tags are recognised, and a third TPID is an unknown ethertype.
- The ethertype is at byte 12 + 4 x tags, and layer 3 starts at L = 14 + 4 x tags.
- Ethertype 0x0800 is IPv4, 0x86DD is IPv6, and anything else is other.
- For IPv4 the length field is valid when IHL (low nibble of byte L) is at least 5 and
  the total length (bytes L+2 and L+3) is at least 4 x IHL. Then ip_end = L + total
  length.
- For IPv6 the length field is always valid, and ip_end = L + 40 + payload length
  (bytes L+4 and L+5).

hashed_end is ip_end when the length field is valid, ip_end < N and N <= 60 + 4 x tags.
Otherwise hashed_end is N. Only Ethernet minimum-frame padding is therefore skipped, so
copies that differ only in padding match. In a frame longer than the minimum, a short
length field leaves every byte hashed, and so does a length field shorter than the IP
header, so packets that differ after their stated length are not merged.

The parser's frame state is rebuilt from each frame's own words and has no reset, so at
word 0 it still holds the previous frame's values, or its power-up contents before a
lane's first frame. A valid length field puts ip_end at least 34 bytes into the frame
(L + 20 for IPv4, L + 40 for IPv6), so ip_end never falls in word 0, and word 0 is never
taken as the ip_end word. hashed_end therefore depends on the frame alone.

Masks
~~~~~

.. begin LANE_MASK bits, generated by scripts/regmap.py from regs/registers.toml

.. list-table:: LANE_MASK bits
   :header-rows: 1
   :widths: 8 14 78

   * - Bit
     - Name
     - Effect on the hashed stream
   * - 0
     - MASK_MAC
     - bytes 0 to 11 set to zero
   * - 1
     - MASK_VLAN
     - the received tags (bytes 12 to 15 and 16 to 19) left out. Without it they are
       hashed as received.
   * - 2
     - MASK_TTL
     - IPv4 byte L+8 (TTL) or IPv6 byte L+7 (hop limit) set to zero
   * - 3
     - MASK_TOS
     - IPv4 byte L+1 set to zero. IPv6 traffic class (low nibble of L+0, high nibble of
       L+1) set to zero.
   * - 4
     - MASK_CSUM
     - IPv4 bytes L+10 and L+11 set to zero

.. end LANE_MASK bits

The parser locates fields from the received tag count whether or not tags are masked. A
mask applies only to bytes before hashed_end. IPv4 masks apply to every frame with
ethertype 0x0800, whatever its version nibble says.

Byte ranges
~~~~~~~~~~~

Each lane can blank two byte ranges of its own, A and B, for headers that a customer's
encapsulation puts in the frame. A range has an offset O (0 to 2,047), a length N (0 to
2,047) and an anchor bit. It covers the received positions S to S + N - 1, where S = O
with the anchor clear and S = L + O with it set, L = 14 + 4 x tags being the layer-3
start that the parser finds. A length of 0 turns the range off. Both ranges are off
after reset, and the hashed stream is then the same as without them.

A byte in either range is set to zero in the hashed stream, as a masked field is. The
ranges and the LANE_MASK fields combine by OR, and the two ranges may overlap. Like a
mask, a range applies only before hashed_end, and a byte in a tag that MASK_VLAN removes
is left out whether it is blanked or not. The parser always reads the received bytes,
so the tag count, the ethertype, the IP length fields, hashed_end and the closing word
never depend on the ranges, and a range never changes the hashed length. Positions count
received bytes with the tags, so a frame-anchored range falls on other header bytes when
a switch adds or removes a tag, and a layer-3 range does not. The largest end,
22 + 2,047 + 2,047 = 4,116, lies past the longest frame, and a range that starts past
hashed_end changes nothing.

The controller writes BLANK_A and BLANK_B, which are staged, and then sets the lane's
bit in BLANK_APPLY, which copies both into the applied pair in one core cycle. A frame
takes the applied pair at its start word and keeps it to its end, so no frame is hashed
with one new and one old range, whether a write lands in the middle of a frame or
between the two range writes. The pair reaches the lane's frame logic three core cycles
after the apply executes, through the write strobe, the applied register and the lane's
arrival register. A frame whose start word the lane takes in that third cycle or later
uses the new pair, and an earlier one the old pair. At the lane's own ports this means
that a pair which reaches the lane's range input in the same core cycle as a frame's
start word reaches its word input is used by that frame, and a pair that reaches it one
cycle later is not, because both inputs are registered once before the start word is
taken.

The lane keeps each range as its first word and the word one past its end, with the byte
within each, which a start word takes from the arrival register through two adders. A
frame-anchored range that starts in word 0 is decided there from the offset and length
fields alone, without the adders.
Both ranges restart there, so nothing is left from an earlier frame, including one cut
by clock loss or a lane reset. A layer-3 range is kept in word positions of the frame
with its tags taken out, because each tag moves L by one whole word. Its position does
not advance on a tag word, and a tag word is never blanked by it, since it lies before L.
Word 3 is a tag word when it holds a TPID, and word 4 when word 3 did and word 4 holds one
too, which is the parser's own rule applied to the word being loaded, never to a value
from another frame. The byte mask of a word is computed as the word is loaded and is
registered with it, so the parser's field mask gains one term from a flop, and the CRC
loop and the latency are unchanged.

Worked examples
~~~~~~~~~~~~~~~

Frame A is an untagged IPv4 UDP packet of 28 bytes (20-byte header, 8-byte UDP header,
no payload) padded to the 60-byte minimum. Bytes 0 to 59, in hexadecimal:

.. code-block:: text

   02 00 00 00 00 02 02 00 00 00 00 01 08 00 45 00 00 1C 12 34
   00 00 40 11 54 9B 0A 00 00 01 0A 00 00 02 04 D2 16 2E 00 08
   00 00 00 00 00 00 00 00 00 00 00 00 00 00 00 00 00 00 00 00

With the default mask 0x1F the parser finds no tag, L = 14, IPv4 with IHL 5 and total
length 28, so ip_end = 42. N = 60 is at most 60, so hashed_end = 42. The stream fed to
the CRC is 42 hashed bytes, two zero bytes and the closing word 0x0000002A:

.. code-block:: text

   00 00 00 00 00 00 00 00 00 00 00 00 08 00 45 00 00 1C 12 34
   00 00 00 11 00 00 0A 00 00 01 0A 00 00 02 04 D2 16 2E 00 08
   00 00 00 00 00 00 00 2A

Frame B is the same packet after a router and a switch: destination 02 00 00 00 00 12,
source 02 00 00 00 00 11, TTL 63 with its new checksum, and one tag (8100 0064)
inserted, so N = 64. Frame C carries A's addresses, two tags (88A8 00C8, 8100 0064), TTL
62, TOS 0x04 and its checksum, with N = 68. Frame D is an IPv6 packet with traffic class
0xB8, hop limit 64, next header 59 and payload length 0, padded to 60 bytes. Frame E is
an ARP request padded to 60 bytes. Frame F is frame A's packet in a 100-byte frame.

.. list-table::
   :header-rows: 1
   :widths: 6 6 6 6 8 8 10 8 21 21

   * - Frame
     - N
     - Tags
     - L
     - Type
     - ip_end
     - hashed_end
     - Hashed bytes (0x1F)
     - S with mask 0x1F
     - S with mask 0
   * - A
     - 60
     - 0
     - 14
     - IPv4
     - 42
     - 42
     - 42
     - 0xC8B0DC4B5AF2330A
     - 0x431DD7D334F78CED
   * - B
     - 64
     - 1
     - 18
     - IPv4
     - 46
     - 46
     - 42
     - 0xC8B0DC4B5AF2330A
     - 0xFE22E54E6F013E83
   * - C
     - 68
     - 2
     - 22
     - IPv4
     - 50
     - 50
     - 42
     - 0xC8B0DC4B5AF2330A
     - 0xF4D674CE76F6321C
   * - D
     - 60
     - 0
     - 14
     - IPv6
     - 54
     - 54
     - 54
     - 0x64211D39018F31FA
     - 0xC8F6BBC515C2B5EC
   * - E
     - 60
     - 0
     - 14
     - other
     -
     - 60
     - 60
     - 0x73D08CA271523A24
     - 0xE14281926DCA248F
   * - F
     - 100
     - 0
     - 14
     - IPv4
     - 42
     - 100
     - 100
     - 0x443BAB3A72B977A4
     - 0xD55A849981E7A74A

With the default mask, A, B and C give one signature, which selects bank 2, bucket 97 and
tag 0xC8B0DC4B5AF23. In frame D the mask turns bytes L+0 and L+1 from 6B 80 into 60 00
and the hop limit at L+7 into 00. Frame F is hashed to its end because N > 60.

The byte ranges are shown on frames A, B and C with BLANK_B at 0. Positions count
received bytes, tags included. With the anchor set, BLANK_A = 0x80080014 (offset 20,
length 8) covers the UDP header at L+20 to L+27. It falls on different received
positions in each frame but on the same packet bytes, so A, B and C still give one
signature. With the anchor clear, BLANK_A = 0x0004000E (offset 14, length 4) covers
bytes 14 to 17 of every frame. These hold the first four bytes of the IPv4 header in A,
the tag control field and the ethertype in B, and the outer tag control field and the
inner TPID in C. Under mask 0x1F the tags are left out of the stream, so the range
zeroes four header bytes in A, only the ethertype in B and nothing that is hashed in C,
and the three frames give three signatures. The TTL and checksum of B are still masked
because the parser reads the received ethertype. With MASK_VLAN off (mask 0x1D) the
blanked tag bytes of C are hashed as zeros. No range changes the hashed length.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 18 12 40

   * - Frame
     - BLANK_A
     - Mask
     - Blanked positions
     - Hashed bytes
     - S
   * - A
     - 0x80080014
     - 0x1F
     - 34 to 41
     - 42
     - 0x0EAD6160AA83DAFF
   * - B
     - 0x80080014
     - 0x1F
     - 38 to 45
     - 42
     - 0x0EAD6160AA83DAFF
   * - C
     - 0x80080014
     - 0x1F
     - 42 to 49
     - 42
     - 0x0EAD6160AA83DAFF
   * - A
     - 0x0004000E
     - 0x1F
     - 14 to 17
     - 42
     - 0x83C7B39DBDD01677
   * - B
     - 0x0004000E
     - 0x1F
     - 14 to 17
     - 42
     - 0x5A85CBDA596BEF7B
   * - C
     - 0x0004000E
     - 0x1F
     - 14 to 17
     - 42
     - 0xC8B0DC4B5AF2330A
   * - C
     - 0x0004000E
     - 0x1D
     - 14 to 17
     - 50
     - 0xF46A1371423734DE

Duplicate table
---------------

Geometry
~~~~~~~~

A signature S selects bank S[2:0] and bucket S[11:3]. A bank holds 512 buckets of four
72-bit ways in eight DP16KD used as 512 x 36 (PDPW16KD), one port reading and the other
writing. A read on the edge that writes the same address returns undefined data.

.. list-table:: Way format (``way_t``), way 0 in the low 72 bits of a bucket
   :header-rows: 1
   :widths: 16 12 72

   * - Field
     - Bits
     - Contents
   * - ``valid``
     - [71]
     - way holds an entry
   * - ``zero``
     - [70:68]
     - always 0
   * - ``tag``
     - [67:16]
     - S[63:12]
   * - ``stamp``
     - [15:0]
     - time base value when the entry was written

S[11:0] is fixed by the way's position, so all 64 bits are matched, 52 by the tag
compare and 12 by position.

Time base and window
~~~~~~~~~~~~~~~~~~~~

The time base ``now`` is a 16-bit microsecond counter. An accumulator adds 4 each core
cycle, and when it reaches 375 or more the counter ticks and 375 is subtracted, so 375
core cycles make exactly four ticks (93.75 cycles per microsecond). ``now`` is 0 after a
core reset.

The window W is a register in microseconds from 10 to 30,000, default 250. A write
outside that range is refused with status ST_RANGE and the register keeps its value.

Age is counted in whole ticks at the compare stage, so a copy whose probe reaches the
table less than W - 1 µs after the first copy's is always within the window, and one
that comes W µs or more after it never is (to within one core cycle).

Probe
~~~~~

For each way, age = (now - stamp) mod 2^16, and the way is live when it is valid and its
age is below W. A probe hits when a live way's tag equals S[63:12]. A hit leaves the
bucket unchanged, so the entry is not refreshed and the window runs from the first copy.

A miss writes ``{1, 0, S[63:12], now}`` into the lowest invalid way, or, when every way
is valid, into the way of greatest age, the lowest way winning a tie.

.. list-table:: Eviction cause of a miss
   :header-rows: 1
   :widths: 30 20 50

   * - Way written
     - ``evict``
     - Counter
   * - invalid
     - EV_NONE
     -
   * - valid, not live
     - EV_EXPIRED
     - CNT_EXPIRED_EVICT
   * - live
     - EV_LIVE
     - CNT_LIVE_EVICT

Sweeper and the wrap
~~~~~~~~~~~~~~~~~~~~

Every 1,500 core cycles (16 µs) the sweeper issues one sweep op to every bank, all on the
same bucket index, which then advances by one. A full pass takes 512 x 16 µs = 8,192 µs.
A sweep op clears the valid flag of every valid way aged 2^15 or more and counts each
such way once as CNT_RETIRED. A cleared way is not valid, so it is never counted again.
The table raises at most one event pulse per counter per cycle and keeps a pending count
for retirements.

A way becomes retirable at age 2^15. The sweeper reaches its bucket at most 8,192 ticks
later, and a sweep op waits less than one more tick for its slot, so a valid way is
retired by age 2^15 + 8,192 = 40,960 ticks (40,961 with that wait). That is more than
24,000 ticks short of 2^16 = 65,536, and between ages 2^15 and 2^16 the sweeper passes
the bucket four times. Every valid way's true age therefore stays below 2^16, so its
mod-2^16 age is its true age.

A way is live only when its true age is below W, and W <= 30,000 < 2^15 = 32,768, so a
way old enough to be retired is never live, whatever W is set to. An older entry
therefore never causes a drop, even after its timestamp value wraps. The oldest-way
choice also works on true ages.

Clear
~~~~~

After a core reset, and when RESET[16] is written with 1, every way of every bank is
written invalid, all banks in parallel, one bucket per cycle, in 512 cycles. The clear
writes go through the bank pipelines behind any op already issued, so the table is empty
when ``clear_busy`` falls. ``clear_busy`` is high from the request until the last write
has landed. During the clear no probe is taken from the edge queues and the sweeper is
paused. A probe granted in the cycle of the request goes ahead of the clear, so the first
clear op waits one cycle after the request. RESET[16] reaches ``table_sched`` through one
register at the edge of ``dedup_table``, so the request reaches the scheduler one core
cycle after the write lands and ``clear_busy`` rises a cycle after that. RESET[16] reads
``clear_req | clear_busy``, which is therefore 0 in the one cycle between. No access can
reach the core that soon after a write (jolof-dedup interface, Dummy clocks), so a read
never sees it. A clear request while a clear runs has no effect. The clear after the first
reset also covers the EBR contents left by configuration.

Bank pipeline
~~~~~~~~~~~~~

A bank is a fixed pipeline that never stalls. Probe, sweep and clear ops all use it, and
every op writes its bucket back, unchanged on a hit.

.. list-table:: Op A loaded into the bank input register at edge 0
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Action
   * - 0
     - A enters the bank input register
   * - 1
     - the EBR samples A's read address
   * - 1 to 2
     - compares on the EBR output or the forwarded bucket: four tag compares, each stamp
       against A's time and window, and the stamp order of the six way pairs
   * - 2
     - the compare registers hold A's bucket and the compare results as flags
   * - 2 to 3
     - compare and select, the loop: hit and age flags per way, oldest-way choice from
       the pair order, and the forwarded insert of the op ahead
   * - 3
     - result register R loads A's new bucket and decision
   * - 4
     - the EBR write port samples R (A's write lands), H1 loads R
   * - 5
     - H2 loads H1

An op B to the same bucket loaded d cycles after A takes its bucket as follows. The
newest matching source wins, and no other stall or bypass exists.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - d
     - B's read address sampled
     - B's compare
     - Source
   * - 1
     - edge 2
     - edge 3 to 4
     - R
   * - 2
     - edge 3
     - edge 4 to 5
     - H1
   * - 3
     - edge 4, the writing edge, undefined data
     - edge 5 to 6
     - H2
   * - 4 or more
     - edge 5 or later
     - edge 6 or later
     - EBR

The hazard unit compares bucket addresses over the three distances. The bank therefore
behaves as if its ops ran one after another in issue order.

Scheduling
~~~~~~~~~~

The scheduler grants at most one edge queue head per cycle, round-robin over the eight
lanes, from registered queue heads. The grant is registered, the granted head leaves its
queue in the next cycle and passes the accept register, and a lane granted in one cycle
is no candidate in the next. A waiting lane is therefore granted within seven cycles. A
bank takes a waiting sweep op in any cycle in which no probe is issued to it. A sweep op
that has waited 64 cycles is overdue. The overdue flag is registered and blocks, for one
grant cycle, every lane whose head is for that bank. The empty slot reaches the accept
register two cycles later, so the op is issued at most three cycles after it became
overdue. A clear takes every slot, so an op still overdue after a clear blocks again. 64 cycles (0.68 µs) is well under one tick, and at most
eight banks' ops per 1,500 cycles delay probes this way.

Every bank path, out and back, carries the farthest bank's number of register stages, so
every probe returns at the same fixed latency. Results therefore return in issue order
on one return path, at most one per cycle. Sweep and clear ops return no result.

The table counts CNT_PROBES per accepted probe, CNT_LIVE_EVICT or CNT_EXPIRED_EVICT per
miss by its eviction cause, and CNT_RETIRED per retired way.

The bank pipeline and the lane, scheduler, arbiter and queue messages are model-checked.
What the models cover and leave out is given in Protocol models. The models depend on
the rules below. Each is kept by the RTL named beside it, and each model counterexample
is replayed by the test named. The tests are in the table bank testbench
(``tb_table_bank``), the dedup table testbench (``tb_dedup_table``), the lane testbench
(``tb_lane``) and the top-level testbench.

.. list-table:: Model rules in the RTL
   :header-rows: 1
   :widths: 34 40 26

   * - Rule
     - Kept by
     - Test
   * - R, H1 and H2 each hold a valid flag, the bucket index and the whole new bucket
       for every kind of op, sweep and clear included. A cycle with no op loads R invalid.
     - ``table_bank``: R is ``result_write``, ``result_bucket`` and ``result_state``,
       loaded from ``compare_op`` for every op. H1 and H2 are ``hold_one`` and
       ``hold_two``, taken at the later op's read edge from ``next_state`` and
       ``result_state``. Their valid flags are ``input_near_two`` and
       ``input_near_three``, which compare bucket indices only, whatever the kind of op.
     - bank_model_distance_3, bank_distance, table_model_distance_3, table_distance
   * - The compare takes the newest matching source: R, then H1, then H2, then the EBR.
     - ``table_bank``: ``read_near_one`` selects ``next_state`` over ``held``, and
       ``input_near_three`` is cleared when ``port_near_two`` is set.
     - bank_model_newest_source, table_model_newest_source
   * - Every op leaves the EBR equal to its new bucket from edge 4.
     - ``table_bank``: ``write_lane`` writes every lane that the op changes (the
       inserted way of a miss, lane 0 of every way for a sweep or clear op). A hit
       changes nothing and writes nothing, which the model allows because the EBR
       already holds that bucket.
     - ``check_contents`` in every table bank test
   * - A read and a write of one address on one edge leave the whole bucket read
       undefined, not only the ways written.
     - ``table_bank``: the compare never uses ``ram_data`` after such a read, because
       ``input_forward`` zeroes it whenever H2 or a nearer source matches. In simulation
       the read returns random data (``scramble``).
     - bank_model_distance_3
   * - Clear ops enter the bank input register behind every op already issued, never
       beside it on the write port. ``clear_busy`` falls after the last clear write.
     - ``table_sched``: ``issue_clear`` and ``clear_index`` go through the issue
       registers like a probe, and ``table_bank`` has one write port, driven from R.
       ``clear_busy`` falls after ``CLEAR_DRAIN`` (``dedup_table``) more cycles.
     - bank_model_clear_behind_probes, table_model_clear_behind_probes, table_clear
   * - An op uses one value of the time base for its age tests and the stamp it writes.
     - ``table_bank``: ``input_op.now`` feeds ``read_lower``, ``read_wrap`` and
       ``next_state.now``.
     - bank_wrap, table_wrap
   * - A probe passed over for an overdue sweep op is granted once that op is issued,
       at most three cycles after it became overdue.
     - ``table_sched``: ``overdue`` blocks the bank's lanes for one grant cycle and
       ``slot_coming`` keeps it from blocking again until the op is taken. An assertion
       bounds every overdue wait at four cycles.
     - table_preempt
   * - A lane's sequence number is not reset by a soft reset, and the limit of 15
       outstanding probes includes stale ones.
     - ``lane_probe``: ``seq`` and ``outstanding`` are reset only by ``rst``, and
       ``accepted`` needs ``outstanding`` below 15.
     - outstanding probes, stale result
   * - The number of stale results is taken in the cycle that ``lane_hold`` rises, and
       results that return during the drain are dropped.
     - ``lane_probe`` loads ``stale`` on ``retire``, which ``tap_lane`` drives in the
       cycle the lane leaves RUN, and ``matched`` takes no result while ``stale`` is
       not 0.
     - stale result
   * - A lane resets its buffer only after every accepted burst has ended and the
       arbiters' registered copy of its requests has fallen.
     - ``tap_lane``: ``enter_clear`` needs ``drain_count`` at ``DRAIN_CYCLES`` - 1
       and no reader in BURST. It is a flop, set a cycle ahead from each reader's
       ``busy_next``. ``grant_taken`` passes grants in the drain. The
       egress sees requests through ``req_in`` and answers through the registered
       ``grant_lane``, which the lane registers again in ``grant_in``, so a grant comes
       at most two cycles after the request fell, within the four-cycle drain.
     - grant during lane reset, and the check ``grant while the lane clears``
   * - An arbiter grants only on its registered copy, and skips a lane granted in the
       last three cycles.
     - ``egress``: ``waiting`` uses ``wait_in`` and ``recent_any``, and a grant needs
       the chosen lane's ``req_in``.
     - lane testbench with the registered arbiter model, egress testbench (grant skip),
       top-level tests
   * - Each port reader takes the lane's oldest frame still pending for its own port.
     - ``tap_lane``: each ``lane_reader`` keeps its own ``reader_entry`` and passes a
       frame not owed to its port.
     - shared order, port independence
   * - A queue whose frame is cut while its burst is still arriving stays busy until
       the END word, then releases its reservation.
     - ``egress``: ``busy`` falls only at an END or WT_ERR word of the owner's burst,
       and ``discard`` drops the rest of a frame cut in the hand-over.
     - tx_reset
   * - Every frame that a transmit reset discards counts CNT_TX_CUT once.
     - ``tool_tx_port``: ``outstanding`` counts START words written and not ended, and
       ``cut_pending`` takes all of them at ``tally``.
     - tx_cut_queued, tx_reset

Rates, depths and latency
-------------------------

Rates
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Derivation
     - Value
   * - Minimum frame time
     - (64 + 8 + 12) bytes x 8 ns
     - 672 ns
   * - Frames per tap
     - 1 / 672 ns
     - 1.488 Mpps
   * - All taps
     - 8 x 1.488 Mpps
     - 11.90 Mpps
   * - Lane load
     - 16 words per 672 ns, which is 63 core cycles
     - 25.4 %
   * - Table load
     - 11.90 M probes over 93.75 M issue slots
     - 12.7 %
   * - Load of one bank
     - 12.7 % over 8 banks
     - 1.6 %
   * - Sweep load
     - one op per 1,500 cycles per bank
     - 0.067 %
   * - Inserts per bucket in 250 µs
     - 11.90 Mpps x 250 µs, all unique, over 4,096 buckets
     - mean 0.727
   * - Copy 250 µs later missed
     - P(N >= 4), N Poisson with mean 0.727
     - 0.654 %
   * - Copy delay uniform over 0 to 250 µs
     - mean of P(N >= 4) with mean 0.727 t / 250 µs
     - 0.144 %
   * - Load at which P(N >= 4) = 1 %
     - mean 0.823
     - 13 % above full

An entry is the youngest in its bucket when written. Each later miss in the bucket
writes an invalid way or the oldest way, so the entry is evicted by the fourth later
insert at the latest. At full load a bucket sees about 95 inserts per 2^15 µs and is
always full, so the fourth later insert evicts it exactly. With mean 0.727,
P(0) = 0.4835, P(1) = 0.3514, P(2) = 0.1276 and P(3) = 0.0309, which leave
P(N >= 4) = 0.0065. The figure is an upper bound for a copy 250 µs later, against the
1 % bar. Hits do not insert, so any share of duplicates lowers it. The bar is checked in
the bit-exact model at full 64-byte load with copies delayed close to 250 µs and the
smallest share of duplicates.

The table's rates are those of the taps' transmitters. A receiver sees frames closer
together when the gap or the preamble shrinks on the way (Gap and preamble), and the
peak rate of 64-byte frames is 10^9 / ((64 + gap + preamble + 1) x 8) a tap:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Gap and preamble
     - Frame time
     - Per tap
     - Eight taps
   * - 12 bytes, seven 0x55 and the SFD
     - 672 ns
     - 1.488 Mpps
     - 11.90 Mpps
   * - 8 bytes (Clause 4.4.2), seven 0x55 and the SFD
     - 640 ns
     - 1.5625 Mpps
     - 12.50 Mpps
   * - 8 bytes, the SFD alone
     - 584 ns
     - 1.712 Mpps
     - 13.70 Mpps
   * - 1 byte, the SFD alone (the MAC's limits)
     - 528 ns
     - 1.894 Mpps
     - 15.15 Mpps

At the MAC's limits a lane takes 17 words (MARK and 16 data words) per 528 ns, which is
49.5 core cycles, and the table 15.15 M probes over 93.75 M issue slots (16.2 %). A tool
port still sends 84 bytes per 64-byte frame, 1.488 Mpps, so one tap's stream of
forwarded frames at this rate is 1.27 times what a port carries, and the port's queue
fills and refuses frames (CNT_QUEUE_FULL).

Crossing FIFO and probe backlog
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word written into a receive crossing FIFO is read three core cycles (32.0 ns) after
its write at the latest, or one core cycle after the word before it if that is later.
The next core edge takes the write pointer into the first synchronizer flop, the one
after into the second, and the lane reads on the third. In hardware a pointer bit that
changes inside the first flop's aperture can be taken one edge later, which makes
42.7 ns.

Take a core edge s at which the lane finds no word to read. Every word written 32.0 ns
or more before s has been read by then, and from s on the lane reads one word per core
cycle for as long as words arrive. A time d after s the FIFO therefore holds at most the
words written in the d + 32.0 ns before, which W(n) of Gap and preamble bounds, less
floor(d / 10.67 ns) words read. The largest value is 5 words, with d just under one core
cycle, when six RXC edges have written five words and none has been read. The lane then
reads one word per core cycle against at most 0.89 written, so the count falls. With
42.7 ns the same sum gives 6 words.

Frames alone, at any gap and preamble that the MAC accepts, come to less. They write at
most three words in four consecutive RXC edges, where a frame's last full word, its ENDn
and the next frame's WT_MARK follow one another across a one-byte gap. That burst is
read within 53 ns of its first word, before the next frame's START, which comes at least
56 ns after it (the SFD and four bytes after the mark), and the word before the burst
was written at least 32 ns before it. A FIFO that carries frames alone therefore holds
at most 4 words, which the frame-size tests check.

The write side sees a read through the read pointer's two synchronizer flops and the
registered full flag, up to four RXC cycles (32 ns) later, or five in hardware, and the
lane reads at most four words in that time. The write side therefore counts at most 9 words as used, 10 in
hardware, and the FIFO of 16 words never refuses a write. The bound holds for any input
at the tap's pins, frames or not, with RXC at 125 MHz +-100 ppm and the core clock at
93.75 MHz from the PLL, and it leaves 6 words of margin. Written words average at most
2 per 3 RXC cycles, so the read rate would be reached only with RXC at 1.5 times the
core clock (140.6 MHz), 12.5 % above its nominal rate.

A lane's signature waits from the lane's take of the frame's end word until the lane
accepts its probe, which needs only one of its two credits. At the MAC's limits two
64-byte frames of one tap end 49.5 core cycles apart, and the credit of the earlier
probe is back after at most 7 cycles of round robin, 3 for a sweep op and the credit's
three registers. A probe is outstanding from its acceptance until its result is matched,
about 12 core cycles in the table and under 30 in all. So at most one signature of a
lane waits for the table and one probe is outstanding at a time, against the 16
waiting signatures at which a good frame is not probed and the 15 outstanding probes
that the sequence numbers allow. A table clear stops the probes for 5.5 µs and is not
covered by these figures.

Lane buffer depth
~~~~~~~~~~~~~~~~~

The buffer holds 1,024 lines of 8 bytes, and a stored frame starts on a line. Admission
needs room for ``max_frame`` bytes, 250 lines at 2,000 bytes, so at a START the frames
ahead may hold at most 774 lines. That is three 2,000-byte frames and not four.

A queue refusal takes a few cycles, so a lane waits long only while its port's queue is
accepting other lanes' bursts. The worst case is every tap sending 2,000-byte frames at
line rate, all to one tool port whose queue starts empty.

- A 2,000-byte frame is 500 words and arrives every (2,000 + 20) x 8 ns = 16.16 µs, so
  each tap brings 30.9 words/µs.
- The port's write side takes one burst of 500 words per 504 cycles, so 93.0 words/µs.
  The port sends 30.9 words/µs.
- The queue and the transmit FIFO hold about 4,096 + 512 words. The queue accepts a
  frame while 500 words are free, so it takes bursts without refusal for
  (4,608 - 500) / (93.0 - 30.9) = 66 µs after the first frames end at 16.2 µs.
- In those 66 µs the write side carries 12.3 bursts, so each lane gets one or two. The
  last lane of the first round is granted at 16.2 + 7 x 5.38 = 53.9 µs and not again
  before refusals begin at about 82 µs.
- That lane's sixth frame starts at 5 x 16.16 = 80.8 µs, when frames 2 to 5 still hold
  1,000 lines. Only 24 lines are free, so the sixth frame is not stored.

8 KB can therefore overflow under a legal load. The frame is still hashed and probed, so
nothing is lost before the duplicate check. A miss is counted CNT_BUFFER_FULL. A buffer
of 10 KB (1,250 lines) would cover this case. The port is offered eight times what it
can send, so most of these frames would be refused as CNT_QUEUE_FULL soon after
anyway. A lane that mirrors to both ports loses such a frame on both, because its
space is freed only when both readers are done with it. The case recurs whenever the
port's queue has drained empty and the overload resumes.

At the rated load of back-to-back 64-byte frames on every tap, all to one port, a lane's
backlog stays inside the buffer. After an accepted grant of n words the port decides
again n + 4 cycles later (Egress), so the write side takes a 16-word burst per 20
cycles, 75.0 words/µs, against 23.8 words/µs sent, and the queue fills in
4,608 / (75.0 - 23.8) = 90 µs. Each lane gets 93.75 / 20 / 8 = 0.59 grants/µs against
1.49 frames/µs arriving, so its backlog peaks near 0.90 x 90 = 81 frames (648 lines)
plus the few in flight, which leaves the 250 lines that admission needs. A limit on the
number of frames that a lane buffer holds must therefore leave room for about 100, or
this load counts CNT_BUFFER_FULL, and the frame list's 128 entries do. Holds on lanes
whose two readers want different frames slow the write side further, down to 16 words
per 28 cycles, so a load that mixes mirrored and single-port lanes fills the queue
later and lengthens each lane's backlog.

Frames that arrive closer together than the 12-byte gap lengthen the backlog. With the
standard's 8-byte gap and a full preamble each tap brings 1.5625 frames/µs, and the
backlog peaks near 0.97 x 90 = 88 frames (704 lines), which still leaves the 250 lines
of admission. At the MAC's limits, 1.894 frames/µs, it reaches about 1.30 x 90 = 117
frames (936 lines), and frames count CNT_BUFFER_FULL. Neither case has been simulated
with every tap on one port.

Tool queue depth
~~~~~~~~~~~~~~~~

A queue of 16 KB (4,096 words in eight EBRs) holds 16,384 x 8 ns = 131 µs of line rate,
and the 512-word transmit FIFO another 16 µs. A port offered more than line rate for
longer refuses frames, counted CNT_QUEUE_FULL.

Added latency
~~~~~~~~~~~~~

Added latency runs from the last byte of a frame on a tap to the first preamble byte on
an idle tool port (queue empty, write side free, transmitter idle). On two idle ports
both readers of the lane wait on the same frame, both arbiters grant it in the same
cycle and the bursts run in lock step, so the figure holds for both ports of a mirrored
frame.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Step
     - Basis
     - Time
   * - Receive MAC
     - two capture registers, FCS check, packer hold, FIFO write, about 6 rx cycles
     - 48 ns
   * - Crossing FIFO
     - gray pointer through two flops, distributed RAM read
     - 50 ns
   * - Close the signature
     - last word, padding and closing word
     - 45 ns
   * - Probe arbitration and distance registers
     - lane output register, edge queue, up to 7 cycles of round robin, 3 for a sweep
       op, grant and accept registers, distance stages
     - 150 ns
   * - Bank and return
     - edges 0 to 3, the return stages and the lane's two arrival registers
     - 105 ns
   * - Admission
     - result match, request, grant with accept and its arrival register, first burst
       word
     - 75 ns
   * - Queue and transmit FIFO
     - queue write and read, gray pointer into ``clk_tx``
     - 70 ns
   * - Transmit MAC and pins
     - preamble start, ODDRX1F
     - 25 ns
   * - Total
     -
     - 568 ns

The bound is 1 µs, which leaves 432 ns for the routed register stages and for the
lane's alternation between port requests when its two readers wait on different frames.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - Clock
     - Source
     - Frequency
     - Users
   * - ``clk_ref``
     - oscillator on A6 (ULC_GPLL1T_IN), bank 0
     - 25 MHz
     - PLL input only
   * - ``clk_tx``
     - EHXPLLL CLKOP
     - 125 MHz
     - transmit MACs, TXC
   * - ``clk_core``
     - EHXPLLL CLKOS
     - 93.75 MHz
     - lanes, table, egress, control
   * - ``rx_clk[0..7]``
     - tap PHY RXC on a PCLKT pin
     - 125 MHz +-100 ppm each
     - tap receive MACs
   * - ``qspi_sck``
     - board controller, B11 (PCLKT0_0)
     - up to 25 MHz, gated
     - QSPI slave

The PLL runs CLKI_DIV 1, CLKFB_DIV 5 and CLKOP_DIV 6 with CLKOP feedback. The phase
detector runs at 25 MHz, CLKOP at 5 x 25 = 125 MHz and the VCO at 6 x 125 = 750 MHz.
CLKOS_DIV 8 gives 750 / 8 = 93.75 MHz. CLKOP_CPHASE 5 and CLKOS_CPHASE 7, one less
than their dividers, with FPHASE 0 on both, leave the outputs without a phase shift. The
PLL's reset, standby and phase-step inputs are tied off, so it runs through a board
reset. nextpnr places it at the upper-left site (EHXPLL_UL), which A6 feeds directly.
The eight receive clocks, ``clk_tx``, ``clk_core`` and ``qspi_sck`` use 11 of the 16
primary clocks. The tool ports' RXC are sampled as data and use none.

In nextpnr-ecp5 a clock that drives any load other than a slice or I/O clock pin (a
DP16KD clock counts as such) can only take primary clocks 0 to 7, and the global router
gives each DCCA in turn the lowest free network. ``clk_core`` and ``clk_tx`` drive block
RAMs and have the most loads, so they came last and were routed in the fabric. Two rules
keep every clock on a primary clock. The receive crossing FIFOs sit in distributed RAM,
so each ``rx_clk`` drives only slices and IOLOGIC, and flow/globals.py, run before
placement, hands the DCCAs that come first in the router's order to the clocks with
other loads. It replays the router's assignment and stops the run if any clock would go
without a network.

nextpnr does not constrain a path between two clocks of different frequency, even two
from one PLL, so every crossing is asynchronous by construction. The routed delay of
every crossing path is read from the nextpnr report and must stay under the shorter of
its two clocks' periods. A synchronizer samples on every destination edge, and a gray
pointer can change on every source edge, so its bits must all arrive within one source
period. The bound is 10.67 ns between ``clk_core`` and ``qspi_sck``, and 8 ns for every
crossing to or from ``clk_tx`` or an ``rx_clk``. It also keeps the skew between
bundled data bits under one period. The receive clocks are ``tap_rxc[i]`` in the
reports.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 28 50 22

   * - Crossing
     - Method
     - Clock pair
   * - ``rx_clk[i]`` to core, frame words
     - gray-pointer FIFO of 16 words in distributed RAM, each pointer through a two-flop
       synchronizer. A word is read only after its write pointer has crossed, so the
       RAM output needs no bound of its own.
     - ``tap_rxc[i]`` to ``clk_core``, ``clk_core`` to ``tap_rxc[i]``
   * - ``rx_clk[i]`` to core, clock rate
     - toggle flipping every 4 ``rx_clk`` cycles, two-flop synchronizer, flips counted
       in fixed windows
     - ``tap_rxc[i]`` to ``clk_core``
   * - ``rx_clk[i]`` to core, bursts not yet written
     - two-bit count through a two-flop synchronizer, read by the lane only in the cycle
       in which it sees ``clk_ok`` fall (Clock loss and return). After a stop the
       sample that it reads was taken at least 82 ns after the last ``rx_clk`` edge, so
       the level is stable, and neither the skew between its bits nor the combinational
       term in front of the synchronizer needs a bound beyond the pair's.
     - ``tap_rxc[i]`` to ``clk_core``
   * - core to ``rx_clk[i]``, MAC reset
     - ``rst_core | lane_hold | !clk_ok`` from a core flop through a two-flop
       synchronizer on assertion and release, applied synchronously
     - ``clk_core`` to ``tap_rxc[i]``
   * - core and ``rx_clk[i]``, FIFO reset
     - the core reset from a core flop through a two-flop synchronizer into ``rx_clk[i]``,
       and back through another into the core. The request into ``rx_clk[i]`` is held
       until the core has seen the ``rx_clk[i]`` side in reset, however short the core
       reset, and then falls. Both pointers and both synchronizers are held together,
       and the core side is released only after it has seen the ``rx_clk[i]`` side leave
       reset, so a clock that is stopped or slow keeps the core side in reset until it
       runs again.
     - both directions
   * - core to ``clk_tx``, frame words
     - gray-pointer FIFO in one DP16KD
     - ``clk_core`` to ``clk_tx``, ``clk_tx`` to ``clk_core``
   * - core and ``clk_tx``, transmit reset
     - ``rst_core | tx_hold`` through the same held request and return synchronizers as
       the receive FIFO reset, both FIFO pointers and both synchronizers reset together
     - both directions
   * - ``clk_tx`` to core, frames sent, ended and aborted
     - three toggles and the FIFO's transmit-side reset through a two-flop synchronizer,
       flips at least 25 ``clk_tx`` cycles apart
     - ``clk_tx`` to ``clk_core``
   * - ``qspi_sck`` to core, register request
     - toggle through a two-flop synchronizer, with command, address and data bundled
       and held stable until the next request
     - ``qspi_sck`` to ``clk_core``
   * - core to ``qspi_sck``, response
     - toggle through a two-flop synchronizer, with status and read data held stable
       until the next request and loaded on a falling SCK edge
     - ``clk_core`` to ``qspi_sck``, rising and falling edge
   * - core to ``qspi_sck``, core in reset
     - level from a core flop through a two-flop synchronizer
     - ``clk_core`` to ``qspi_sck``, rising edge
   * - board reset and PLL lock to core and ``clk_tx``
     - asynchronous assertion, release through three flops for the core (a two-flop
       bridge and the ``rst_core`` flop that also takes the soft reset) and four for
       each tool port's MAC (a three-flop bridge and the port's own flop)
     - none, from a pin and the PLL
   * - board reset to core, the register file's acknowledge side and the MDIO master
     - asynchronous assertion, release through a two-flop synchronizer
     - none, from a pin
   * - board reset to ``qspi_sck``
     - asynchronous assertion, release on the second rising SCK edge. The transaction
       state is also cleared asynchronously while CS_N is high.
     - none, from a pin
   * - board reset to ``qspi_sck``, cut transaction
     - a flop set asynchronously by the board reset and cleared by the next falling
       edge of CS_N clears the transaction state asynchronously. It falls with CS_N,
       so the master's CS_N to SCK setup times its release, as it does that of CS_N
       itself.
     - ``qspi_cs_n`` to ``qspi_sck``, rising and falling edge
   * - PLL lock to core, STATUS[0]
     - two-flop synchronizer
     - none, from the PLL
   * - tool-port receive pins to core
     - two-flop synchronizers, sampled as data by the in-band link monitor, which
       decides by the majority of a window's samples, so a sample torn by skew between
       the bits only moves a count
     - none, from pins
   * - ``mdio`` to core
     - two-flop synchronizer
     - none, from a pin

nextpnr reports the worst routed path of each ordered pair of clocks, and
scripts/timing_report.py prints it as one crossing line per pair and seed against that
bound. A seed has 23 such lines, with ``clk_core`` to ``qspi_sck`` and ``qspi_cs_n`` to
``qspi_sck`` twice each (rising SCK edge first, then falling). ``qspi_cs_n`` clocks only
the cut-transaction flop and has no period or clock line of its own. That flop is
released by the fall of CS_N and must release the transaction state before the first
rising SCK edge, which the master gives at least half an SCK period later (20 ns at
25 MHz, interface, QSPI). The path from the CS_N pin to the flop's clock input is not in
the reported delay and is taken as 4 ns at most, like the IO inputs' (assumed), so the
reported path is bounded by 16 ns. The worst path of a pair bounds every crossing
that the pair carries. A crossing from a pin or from the PLL lock has no clock pair and
no line. Each of them carries single bits into synchronizers, or bits that the link
monitor judges by majority, so its routed delay needs no bound.

The table below holds the worst line of each pair over the four seeds of release 1.4
(e620899, seeds 1, 11, 23 and 37).

.. list-table:: Routed crossing delay
   :header-rows: 1
   :widths: 34 12 18 36

   * - Clock pair
     - Lines
     - Bound
     - Worst routed path, e620899
   * - ``clk_core`` to ``tap_rxc[i]``
     - 8
     - 8.00 ns
     - 1.38 ns (seed 37, tap 4)
   * - ``tap_rxc[i]`` to ``clk_core``
     - 8
     - 8.00 ns
     - 4.18 ns (seed 23, tap 5)
   * - ``clk_core`` to ``clk_tx``
     - 1
     - 8.00 ns
     - 0.97 ns (seed 1)
   * - ``clk_tx`` to ``clk_core``
     - 1
     - 8.00 ns
     - 1.36 ns (seed 11)
   * - ``qspi_sck`` to ``clk_core``
     - 1
     - 10.67 ns
     - 1.71 ns (seed 23)
   * - ``clk_core`` to ``qspi_sck``, rising edge
     - 1
     - 10.67 ns
     - 1.01 ns (seed 23)
   * - ``clk_core`` to ``qspi_sck``, falling edge
     - 1
     - 10.67 ns
     - 3.72 ns (seed 37)
   * - ``qspi_cs_n`` to ``qspi_sck``, rising edge
     - 1
     - 16.00 ns
     - 2.80 ns (seed 1)
   * - ``qspi_cs_n`` to ``qspi_sck``, falling edge
     - 1
     - 16.00 ns
     - 2.56 ns (seed 37)

The receive clocks' paths into ``clk_core`` are the longest because the count of bursts
not yet written reaches its synchronizer from the IDDRX1F's Q0 through the OR of the
port's stage flags.

Each receive port has its own FIFO reset request flop, because the held request
depends on that port's own handshake.

Resets
------

Sources
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Source
     - Domains reset
   * - ``rst_board_n`` low
     - everything, including the QSPI toggles, and ``phy_rst_n`` held low
   * - PLL lock lost
     - core and transmit domains, and through the core reset every tap receive domain
   * - RESET[31]
     - core domain, acknowledged with ST_OK first, then at least 32 core cycles
   * - ``lane_hold`` or ``clk_ok`` low
     - one tap receive domain (MAC and packer)
   * - RESET[9:8]
     - one port's transmit domain, held while set

All core logic uses the synchronous active-high reset ``rst``, asserted asynchronously by
the reset controller and released synchronously. The MDIO master is the exception. Its
frame state (``busy``, the MDC divider, the bit count, the shift register and the
``mdio`` drive) is reset only by the board reset, asserted asynchronously and released
through a two-flop synchronizer of its own, and ``rst`` only keeps it from starting an
operation. Each other domain has its own synchronized reset.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

**Tap receive domain.** The MAC and packer reset is synchronized into ``rx_clk`` on
both assertion and release and applied synchronously. An asynchronous assertion could
catch the write enable mid-edge and leave the gray write pointer half-incremented, so it
is not used. A stopped clock writes nothing, so nothing needs it. The FIFO pointers keep
their values. On its first edge in reset the MAC ends a frame that it was receiving with
a WT_ERR of cause ERR_CUT. While held it writes one WT_MARK with ``data[0]`` = 1 for each
frame that starts on the tap and nothing else. The lane counts the open frame once, as
CNT_PARTIAL on clock loss or CNT_RESET_DROP under its own reset, and skips the rest of
that frame (see Counters). On release the MAC waits for RX_CTL low before it accepts a
start of frame, and it treats the release edge and the edge after it as held. The
second edge makes up for the second byte register. The release reaches the MAC 26.7 to
34.7 ns after ``clk_ok`` rises (one core cycle, then the first ``rx_clk`` edge and two
more), and a byte sampled at the pins on edge k is decided at edge k + 4. A frame whose
RX_DV is first sampled no later than 2.7 ns after ``clk_ok`` rises is therefore always
held, and one sampled more than 10.7 ns after it is always received. Other lanes and
the table see nothing.

**Core domain.** Every register returns to its default, the counters to 0 and the time
base to 0. Lanes, queues and the decision FIFOs empty, and frames they held are not
counted. Each tap MAC is held, and each receive crossing FIFO has both pointers and both
synchronizers reset together. A tap whose clock is stopped or too slow to see the core
reset gets the FIFO reset when its clock runs again, and its FIFO's core side stays in
reset until that tap side has entered and left reset. The clock monitors restart with ``clk_ok`` low, so each
MAC stays held until its tap's first good window after the release, at least 256 ns.
Each transmit FIFO is reset on both sides and a frame on the wire ends with TX_ER. After
release the table is cleared in 512 cycles, during which no probe is accepted. PHY_RESET
returns to 0, which releases the PHYs. An MDIO operation on the wire runs to its end
through the reset and after it, a write with every bit as sent and a read with ``mdio``
released from its turnaround on, and its result is dropped. A held host command is
dropped and never starts. LINK_SOURCE returns to polling on both ports, and the polled
links stay down until the first round's reads, which start once that operation has
ended. The QSPI slave is not reset and answers ST_IN_RESET while it sees the core in
reset. The acknowledge toggle and its response registers are reset only by the board
reset, so a core reset never makes an acknowledge edge. On every reset cycle the core
loads its seen flop from its synchronized copy of the request toggle, so the end of a
reset never looks like a new request.

A PHY takes a write's data bits on the rising MDC edges after the turnaround, and it
answers only after 32 contiguous preamble ones (IEEE Std 802.3, 22.2.4.5). A master
cleared in mid-frame would leave the PHY waiting for the rest of its frame, which it
would then take from the next operation's preamble. A cut write would load ones into
the PHY register, and a cut read would leave the PHY driving ``mdio`` against that
preamble and ignoring the short preamble that remains. The board reset may clear the
master at once, because it also holds every PHY in reset through ``phy_rst_n``.

When the core reset comes from a lost PLL lock, ``clk_core`` may stop or run off-rate
until the lock returns, and ``mdc`` follows it. A stop only lengthens the operation,
because clause 22 sets no maximum MDC high or low time. A ``clk_core`` above 120 MHz
would take the MDC period below the 400 ns that clause 22 requires, and nothing in the
image bounds the PLL's output while it is unlocked.

**Transmit domain.** ``clk_tx`` is reset only with the core, by the board reset or a
lost PLL lock. That reset is asserted at once and released through a bridge of three
``clk_tx`` flops and then one flop of each tool port's own, so the reset at a port's MAC
falls on the fourth ``clk_tx`` edge after the board or PLL reset ends. The transmit reset of one port (RESET[9:8]) resets that port's FIFO
pointers and synchronizers together and ends a frame on the wire with TX_ER. While it is
held, ``word_ready`` is low. If a frame was partly handed over when it rose, the queue
discards the rest of that frame. Frames still in the queue wait and are sent after the
reset ends, and the queue keeps admitting frames while it has room.

A frame is lost to the transmit reset when its START word was written into the transmit
FIFO and its last byte had not left the transmit MAC when the reset reached ``clk_tx``.
Each lost frame counts CNT_TX_CUT once, whether it was cut on the wire, had only begun its
preamble, waited whole in the FIFO or was partly handed over. A frame whose last byte
left first counts CNT_TX_FRAMES, even when the reset had already risen in the core.

The core side of ``tool_tx_port`` counts the START words it writes into the FIFO. The
transmit MAC flips one toggle for each frame that leaves it whole, one for each frame
that ends, whole or aborted, and one for each frame that it aborts itself, and all three
cross into the core through two-flop synchronizers. Frames end at least 25 ``clk_tx`` cycles apart (a 5-byte frame with its
preamble and IFG), so every flip is seen. Once the core has seen the transmit side in
reset for four cycles, the last flip from before the reset has arrived, and the frames
written and not yet ended are counted as cut, one CNT_TX_CUT pulse per core cycle. The
512-word FIFO, the MAC and a partly handed-over frame hold at most 34 frames of 64 bytes
or more, so the count is complete about 0.5 µs after ``tx_hold`` rises. A frame that the transmit MAC aborts
for a WT_ERR word or an empty FIFO counts CNT_TX_ABORT, and neither CNT_TX_FRAMES nor
CNT_TX_CUT. The queue never hands over such a frame. A core reset clears the counters,
so the frames it loses are not counted.

**QSPI domain.** Only the board reset resets it. CS_N high clears the slave's
transaction state asynchronously but not its toggles. The board reset also keeps the
transaction state cleared until the next falling edge of CS_N after it, so the rest of a
transaction that the reset cut, or the whole of one whose CS_N fell during it, makes no
request and drives no IO. A transaction whose CS_N falls after the reset has ended is
served, and so is one whose CS_N falls in the same instant in a zero-delay simulation.
In hardware a fall within the flop's recovery time of the end may go either way.

Soft resets
~~~~~~~~~~~

**Lane soft reset** (RESET[l] set, or LANE_ENABLE[l] = 0). ``lane_hold`` rises at once,
so the MAC is held and no new frame starts. The lane withdraws its probe and its
requests, and any burst granted before or during this drain runs to its end. The buffer,
decision FIFO and parser are then reset. Every frame the lane still holds without a
forwarding decision, open or waiting for its result, is counted CNT_RESET_DROP once. A
forwarded frame that a port in its map has not yet taken or refused counts
CNT_LANE_RESET on that port. Results of probes issued before the reset are discarded,
because the lane counts its outstanding probes and drops that many results. While in
reset the lane drives ``probe_valid`` = 0, ``req`` = 0 and ``in_reset`` = 1. Frames
that start on the tap while the MAC is held are not received, and each counts
CNT_HELD_DROP. The lane counts marks and error words in every state of its reset, so a
frame is counted once whichever state it reaches the lane in.

**Transmit reset** (RESET[9:8]). As described under Transmit domain.

**Table clear** (RESET[16]). As described under Clear. Probes accepted before the
request complete normally, and their entries are then erased. The sweeper pauses for
the clear, and sweep ops issued before it complete first.

**Core reset** (RESET[31]). As described under Core domain.

**PHY reset** (PHY_RESET[1:0]). ``phy_rst_n`` of that side is held low, and no logic of
the image is reset. An MDIO read of a held PHY returns 0xFFFF, so a tool port polled
from it goes down.

Clock loss and return
~~~~~~~~~~~~~~~~~~~~~

The toggle in ``rx_clk`` flips every 4 cycles, 31.25 M flips/s at 125 MHz. In the core
its flips are counted over fixed windows of 24 cycles (256 ns), in which 125 MHz gives
8 flips. A window with 6 to 10 flips is good. One bad window, including one with no
flip, clears ``clk_ok`` at once. ``clk_ok`` is set again after one complete good window.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Tap clock
     - Flips per window
     - Result
   * - 125 MHz +-100 ppm
     - 7 to 9
     - good
   * - stopped
     - 0
     - ``clk_ok`` falls within two windows, 512 ns
   * - 25 MHz (100 Mb/s)
     - 1 or 2
     - never good
   * - 2.5 MHz (10 Mb/s or link down)
     - 0 or 1
     - never good
   * - 109 to 141 MHz
     - 7 to 9 nominal, one more or less at a window edge
     - always good
   * - below 78 MHz or above 172 MHz
     - under 5 or over 11 nominal
     - never good

When ``clk_ok`` falls, the MAC is held in reset, the lane counts CNT_CLOCK_LOSS once and
discards its open frame as CNT_PARTIAL, and EVENTS[i] is set. A frame is open from its
WT_MARK, so a frame cut in its preamble or in its first bytes, before the packer has
written its START, is counted as well.

A frame whose first word (its WT_MARK, or the WT_ERR of a one-byte burst) is not yet in
the crossing FIFO when the clock stops is counted too. The port follows each RX_DV rise
from the IDDRX1F output to the FIFO write: high on Q0 while the first capture register
is low, then through the two capture registers and the MAC to the put register. A first
word that the FIFO refused also counts until the error word that replaces it is written
or the hold discards it. The port passes the number of such bursts, 0, 1 or 2, to the
lane as a thermometer code (``unwritten_starts``, bit 0 for one or more, bit 1 for two).
There are two when a burst of one or two bytes and the next start are both in these
stages. The lane reads the count in the cycle in which it sees ``clk_ok`` fall and counts
each burst CNT_PARTIAL at once, beside its open frame, which ends before them. How the
lane then skips their words is given under How each loss is counted.

The count is built from registered stage flags, except the Q0 term. No register can
hold that term, because the IDDRX1F presents the rising-edge sample on Q0 only at the
edge that would load it, so the count is combinational in front of its synchronizer.
That is safe only because the lane reads it after a stop, when nothing changes. While a
clock runs off rate, edges continue at the loss and the read may catch the count as it
changes. A rise moves between stage flags one edge at a time, and no two stages that
one burst passes through form a term of bit 1, so a read gives a count that held at the
sampling edge, or a smaller one. The count reaches the lane one core cycle ahead of the
FIFO words (three flops against four), so a burst that it reports has not reached the
lane by the loss. A burst that a smaller read misses is counted by its own words when
they arrive.

The crossing FIFO passes words on while ``clk_ok`` is low. A clock that returns runs the
MAC for two edges before the hold reaches it, and the words that it writes then (the
rest of the cut frame and its ERR_CUT, and the first words of the bursts counted at the
loss) are skipped by the lane. Frames that start while the clock runs off rate, or
before the MAC is released after the clock returns, count CNT_HELD_DROP, and an error
frame after the return counts by its cause even before the first good frame. When the clock returns at
125 MHz, the first complete good window ends at most 512 ns later, and the MAC reset is
released through its synchronizer within about 0.6 µs. That is inside the 672 ns of one
minimum frame, and the MAC then waits for RX_CTL low, so the first frame whose preamble
starts 0.6 µs or more after the clock returns is received. A clock that returns at
25 MHz or 2.5 MHz keeps the lane held until it returns at 125 MHz. A core reset while
the clock is stopped reaches the FIFO's ``rx_clk`` side on the clock's first edges
after its return, and the FIFO's core side is released once that side has left reset
(see Reset of one domain). The board controller
is expected to advertise 1000BASE-T only, with downshift off.

Mark margin at a clock stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clock that stops for good leaves the lane only what was already in the crossing FIFO
and the port's count of bursts not yet written, so a cut frame whose WT_MARK was written
is counted only if the mark reaches the lane's inputs in a cycle before ``clk_ok`` is low
there. The lane registers the word and ``clk_ok`` alike, and a mark
that arrives in the cycle of the clock loss or later opens a frame that nothing ends
until the clock returns. The mark's path after the last ``rx_clk`` edge must therefore
end at least one core cycle before the monitor's fastest detection.

The MAC decides a byte that the pins sampled on edge k at edge k + 4 and writes the
mark into the FIFO at edge k + 5 (a burst of one byte writes its WT_ERR there instead).
The first flop of the write pointer's synchronizer takes the new pointer 0 to 1 core
cycle after the write, the second one cycle later, and the read register loads the mark
at the next edge, so the mark is at the lane's inputs 2 to 3 core cycles after its
write.

The monitor counts a toggle that the first flop of its synchronizer takes at the edge
that starts window cycle j in cycle j + 1. Cycles 0 to 23 of a window count, and
``clk_ok`` is loaded at the end of cycle 23. At 125 MHz the toggle flips every 32 ns,
exactly 3 core cycles. A window therefore holds five flips or fewer only if the last
toggle is first taken no later than the edge that starts cycle 13, because the toggle
five before it is then taken before the window starts. ``clk_ok`` falls 11 core cycles
after that edge. The clock can run three more edges after its last toggle, so
``clk_ok`` falls at least 93.3 ns after the last edge. If the last toggle is taken one
edge later, the window keeps six flips and the next window detects the stop, up to
35 core cycles after the last edge.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Step
     - Cycles
     - Time
   * - first RX_DV sample (edge k) to the mark's write into the FIFO
     - 5 ``rx_clk``
     - 40.0 ns
   * - mark's write to the lane's inputs (pointer synchronizer, read register)
     - 2 to 3 ``clk_core``
     - 21.3 to 32.0 ns
   * - lane input register, for the mark and ``clk_ok`` alike
     - 1 ``clk_core``
     - 10.7 ns
   * - first sample of the last toggle to ``clk_ok`` low, fastest
     - 11 ``clk_core``
     - 117.3 ns
   * - last toggle to the last edge, at most
     - 3 ``rx_clk``
     - 24.0 ns
   * - last edge to ``clk_ok`` low, fastest
     - 11 ``clk_core`` less 3 ``rx_clk``
     - 93.3 ns
   * - last edge to ``clk_ok`` low, slowest
     - 35 ``clk_core``
     - 373.3 ns
   * - mark at the lane's inputs to ``clk_ok`` low there, mark written on the last edge
     - at least 6 ``clk_core``
     - at least 64.0 ns
   * - needed by the lane
     - 1 ``clk_core``
     - 10.7 ns

Both ends of the margin are core edges, so the 61.3 ns left by 93.3 ns less 32.0 ns
become 6 core cycles, 5 more than the lane needs. The smallest margin needs the mark
written on the last edge, that edge three edges after the last toggle, and that toggle
less than 2.7 ns before a core edge. A stop at any other edge or phase gives more. In
hardware a pointer bit that changes inside the first flop's aperture can be taken one
edge later, which leaves 5 cycles, 4 more than the lane needs. The top-level test
mark_margin places the stop on this worst phase and on the slowest one. On 5f79b74 it
measured ``clk_ok`` low 94.3 ns and 372.3 ns after the last edge (the last toggle 1 ns
from the core edge), the mark at the lane's inputs 22.3 to 31.0 ns after its write, and
a smallest margin of 64.0 ns, as derived.

A clock that stops at one of the edges k + 1 to k + 4 leaves the frame's RX_DV rise on
Q0 or in a capture register, or its mark in the MAC's put register, and nothing in the
FIFO. The port counts it there, and the lane counts it with the loss. A clock that stops
on edge k itself leaves the first sample inside the IDDRX1F, which presents it on Q0
only at edge k + 1, and no fabric logic can see it. Such a frame is counted only when
the clock returns, and a clock that stays stopped leaves it uncounted, although it
started on the tap. The table gives the counts of a frame whose RX_DV stays high across
a stop after edge k + n and a return at 125 MHz. CNT_CLOCK_LOSS counts once in every
row.

.. list-table:: Counts of a frame cut by a stop after edge k + n
   :header-rows: 1
   :widths: 12 40 18 30

   * - n
     - Frame at the stop
     - Counted while stopped
     - Counted after the return
   * - 0
     - first RX_DV sample inside the IDDRX1F
     - nothing
     - CNT_HELD_DROP, for its held WT_MARK
   * - 1
     - RX_DV rise on Q0
     - CNT_PARTIAL
     - nothing, its held WT_MARK is skipped
   * - 2 or 3
     - RX_DV rise in a capture register
     - CNT_PARTIAL
     - nothing, its WT_MARK and ERR_CUT are skipped
   * - 4
     - WT_MARK in the MAC's put register
     - CNT_PARTIAL
     - nothing, its WT_MARK and ERR_CUT are skipped
   * - 5 or more
     - WT_MARK in the FIFO, frame open in the lane
     - CNT_PARTIAL
     - nothing, the rest of the frame and its ERR_CUT are skipped

Ports during reset
~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Port
     - Held by
   * - tap RGMII input
     - MAC reset, ignores RX_CTL and then waits for it to go low
   * - crossing FIFO write
     - only the ERR_CUT word and held marks are written while the MAC is in reset
   * - crossing FIFO read
     - ``word_valid`` low during the core reset
   * - lane probe and requests
     - ``probe_valid`` and ``req`` low during the lane reset
   * - table probe input
     - no grant from the edge queues during the core reset and the clear
   * - queue write
     - no grant during the core reset
   * - queue to transmit FIFO
     - ``word_ready`` low during the transmit reset or the core reset
   * - QSPI register access
     - status ST_IN_RESET, nothing done, while the core is in reset
   * - MDIO
     - no operation starts during the core reset, and one already on the wire runs to
       its end

Pins and banks
--------------

The PHYs use 2.5 V I/O and the controller 3.3 V. The ports take the left and right
sides, each port within one bank, and the controller and MDIO the top.

A full RGMII port takes 12 pins (TXC, TX_CTL, TXD[3:0], RXC, RX_CTL, RXD[3:0]). The side
banks hold 32 to 34 user pins, and three full ports would need 36, so four side banks
carry at most eight full ports against the ten needed. Each side bank also has exactly
two PCLKT pins, and each tap's RXC must sit on one, so the four side banks take two taps
each. The taps therefore bring out only their receive half (RXC, RX_CTL, RXD[3:0], six
pins), and the board holds each tap PHY's TX_CTL low. The tool ports bring out all 12
pins, and their receive pins serve only the in-band link monitor, so their RXC needs no
clock pin.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 52 20

   * - Bank
     - VCCIO
     - Side
     - Contents
     - Pins used
   * - 7
     - 2.5 V
     - left
     - taps 0 and 1 (RXC on F2, G3), tool port 0, ``phy_rst_n[0]``
     - 25 of 32
   * - 6
     - 2.5 V
     - left
     - taps 2 and 3 (RXC on H2, G2)
     - 12 of 33
   * - 2
     - 2.5 V
     - right
     - taps 4 and 5 (RXC on J20, J19), tool port 1, ``phy_rst_n[1]``
     - 25 of 34
   * - 3
     - 2.5 V
     - right
     - taps 6 and 7 (RXC on L19, L20)
     - 12 of 33
   * - 0
     - 3.3 V
     - top
     - ``clk_ref`` on A6, ``qspi_sck`` on B11, ``qspi_cs_n``, ``qspi_io[3:0]``, ``mdc``,
       ``mdio``, ``rst_board_n``, ``irq_n``
     - 11 of 27
   * - 1
     - 3.3 V
     - top
     - ``led[3:0]``
     - 4 of 33
   * - 8
     - 3.3 V
     - bottom
     - configuration
     - 0

Bank 7 carries 2 x 6 + 12 + 1 = 25 pins, and bank 2 the same. The image uses 89 user
pins. Banks 2, 3, 6 and 7 use LVCMOS25 and banks 0 and 1 LVCMOS33. F2 and G3 are
PCLKT7_0 and PCLKT7_1, H2 and G2 are PCLKT6_0 and PCLKT6_1, J20 and J19 are PCLKT2_0
and PCLKT2_1, and L19 and L20 are PCLKT3_0 and PCLKT3_1. A6 is the dedicated input of
the upper-left PLL. Every pin is listed in the Pin table.

I/O timing
----------

Receive
~~~~~~~

The PHYs add the RGMII clock delay, so RXC arrives centered in the data eye. RXC reaches
the IDDRX1F through the primary clock network, and a DELAYG on each data and RX_CTL
input offsets that insertion delay. The Trellis timing data has neither the clock-tree
insertion nor the DELAYG delay, so the routed report cannot give them. DELAYG therefore
runs in SCLK_CENTERED mode, and the budget uses the data sheet's figures for centered
generic DDR inputs clocked from a PCLK pin at both corners. IDDRX1F Q0 holds the
rising-edge nibble (byte bits 3:0 and RX_DV) and Q1 the falling-edge nibble (bits 7:4
and RX_DV xor RX_ER).

.. list-table:: Receive budget per edge, half period 4 ns
   :header-rows: 1
   :widths: 30 10 10 15 35

   * - Figure
     - Setup
     - Hold
     - Status
     - Source
   * - PHY data valid around RXC at the FPGA pins, PHY with internal delay (TsetupR,
       TholdR)
     - 1.0 ns
     - 1.0 ns
     - assumed
     - Reduced Gigabit Media Independent Interface (RGMII), version 2.0, Timing
       Specifics
   * - ECP5 generic DDRX1 input, clock and data centered at the pins, clock from a PCLK
       pin, DELAYG in SCLK_CENTERED
     - 0.52 ns
     - 0.52 ns
     - assumed
     - ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics
   * - Margin
     - 0.48 ns
     - 0.48 ns
     -
     -

Both figures must be checked against the PHY chosen for the board and the current ECP5
data sheet. Before every bitstream, scripts/check_delays.py reads the input delays back
from the routed configuration and fails unless all 40 receive inputs carry the
SCLK_CENTERED value of 39 taps. If the tools cannot set SCLK_CENTERED, a fixed DEL_VALUE
is derived from the same figures.

Transmit
~~~~~~~~

TXD[3:0], TX_CTL and TXC each leave through an ODDRX1F clocked by ``clk_tx``. TXD
carries the low nibble on the rising edge and the high nibble on the falling edge.
TX_CTL carries TX_EN on the rising edge and TX_EN xor TX_ER on the falling edge. TXC has
D0 = 1 and D1 = 0. The three leave edge-aligned and the PHY adds the clock delay.

.. list-table:: Transmit budget
   :header-rows: 1
   :widths: 40 12 13 35

   * - Figure
     - Value
     - Status
     - Source
   * - Data-to-clock skew allowed (TskewT, defined at the transmitter and taken here at
       the PHY input)
     - +-0.5 ns
     - assumed
     - Reduced Gigabit Media Independent Interface (RGMII), version 2.0, Timing
       Specifics
   * - ECP5 generic DDRX1 output, clock and data aligned, data to clock skew
     - +-0.3 ns
     - assumed
     - ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics
   * - Board trace mismatch within a port
     - +-0.1 ns
     - assumed
     - a rule for the board layout, which does not exist yet
   * - Margin
     - 0.1 ns
     -
     -

The QSPI and MDIO budgets are given in the interface document, jolof-dedup interface.

Counters
--------

Every counter is 48 bits. Counter i is read at address 0x1000 + 2 i as described in
jolof-dedup interface. Unused indices read 0.

.. begin lane counters, generated by scripts/regmap.py from regs/registers.toml

.. list-table:: Lane counters, index 16 l + c for lane l
   :header-rows: 1
   :widths: 6 22 72

   * - c
     - Name
     - Counted when
   * - 0
     - CNT_RX_GOOD
     - a good frame in range ends, once per probe
   * - 1
     - CNT_FCS_ERROR
     - a WT_ERR with ERR_FCS
   * - 2
     - CNT_RX_ERROR
     - a WT_ERR with ERR_RX
   * - 3
     - CNT_RUNT
     - a WT_ERR with ERR_SHORT, or a good frame under 64 bytes
   * - 4
     - CNT_OVERSIZE
     - a good frame longer than ``max_frame``
   * - 5
     - CNT_PARTIAL
     - a frame cut by a clock loss: open when ``clk_ok`` falls or started with its first
       word not yet in the crossing FIFO, or ended by a WT_ERR with ERR_CUT while the
       lane runs
   * - 6
     - CNT_CLOCK_LOSS
     - ``clk_ok`` falls (stopped clock or rate out of range), once per loss
   * - 7
     - CNT_FIFO_OVERRUN
     - a WT_ERR with ERR_OVERFLOW
   * - 8
     - CNT_BUFFER_FULL
     - a frame that found no room in the buffer misses, or a good frame finds 16 probes
       waiting
   * - 9
     - CNT_DUPLICATE
     - a probe hits
   * - 10
     - CNT_FORWARDED
     - a probe of a stored frame misses
   * - 11
     - CNT_RESET_DROP
     - a lane reset discards a frame that has no forwarding decision yet (open, waiting
       for its result, or ended by ERR_CUT while the lane is in reset)
   * - 12
     - CNT_HELD_DROP
     - a frame starts on the tap while the receive MAC is held, because the lane is
       disabled or in its soft reset or because ``clk_ok`` is low, unless a clock loss
       counts it first

.. end lane counters

.. begin port counters, generated by scripts/regmap.py from regs/registers.toml

.. list-table:: Port counters, index 128 + 16 p + c for tool port p
   :header-rows: 1
   :widths: 6 22 72

   * - c
     - Name
     - Counted when
   * - 0
     - CNT_TX_FRAMES
     - a frame's last byte leaves the transmit MAC without TX_ER
   * - 1
     - CNT_QUEUE_FULL
     - a grant is refused because the queue has no room for the frame
   * - 2
     - CNT_PORT_DOWN
     - a grant is refused because the link is down
   * - 3
     - CNT_TX_CUT
     - a frame written into the transmit FIFO is lost to a transmit reset, whether cut on
       the wire, waiting whole or partly handed over (see Reset of one domain)
   * - 4
     - CNT_TX_ABORT
     - the transmit MAC itself ends a frame with TX_ER, for a WT_ERR word or an empty
       FIFO in mid-frame
   * - 5
     - CNT_LANE_RESET
     - a lane reset discards a forwarded frame before this port took or refused it
   * - 6
     - CNT_OFFERED
     - a lane forwards a frame with this port in its egress map

.. end port counters

.. begin table counters, generated by scripts/regmap.py from regs/registers.toml

.. list-table:: Table counters, index 160 + c
   :header-rows: 1
   :widths: 6 22 72

   * - c
     - Name
     - Counted when
   * - 0
     - CNT_LIVE_EVICT
     - a miss overwrites a live way
   * - 1
     - CNT_EXPIRED_EVICT
     - a miss overwrites a valid way that is not live
   * - 2
     - CNT_RETIRED
     - the sweeper retires a way, once per way
   * - 3
     - CNT_PROBES
     - a probe is accepted

.. end table counters

CNT_RX_GOOD and CNT_CLOCK_LOSS record events, not fates. Every other lane counter and
every port counter from CNT_TX_FRAMES to CNT_LANE_RESET gives a frame its fate, and each
frame has exactly one fate per lane and one per port that it is offered to. A forwarded
frame has the lane fate CNT_FORWARDED whatever happens to it later, and its fate on a
port is counted on that port.

Accounting identities
~~~~~~~~~~~~~~~~~~~~~

A frame starts on a tap when RX_DV is sampled high at a rising RXC edge after being
low at the edge before, at whatever rate RXC runs. A preamble without its SFD, a lone
byte with RX_DV and a frame cut by a stopped clock are each one frame. A frame whose
RX_DV is still high when its clock stops and stays high when the clock returns is one
frame, counted once.

For lane l, let F(l) be the number of frames started on tap l since the last core reset
ended. Once the design is quiet, as defined below,

.. code-block:: text

   F(l) = CNT_FCS_ERROR + CNT_RX_ERROR + CNT_RUNT + CNT_OVERSIZE + CNT_PARTIAL
        + CNT_FIFO_OVERRUN + CNT_BUFFER_FULL + CNT_DUPLICATE + CNT_FORWARDED
        + CNT_RESET_DROP + CNT_HELD_DROP

with every counter that of lane l. Frames that start while a tap clock is stopped do not
exist, because the PHY sends nothing without RXC. A frame that starts in the 0.1 µs
after a core reset ends may be counted or not, so a test that checks the identity
exactly starts no frame in that time. CNT_RX_GOOD also satisfies

.. code-block:: text

   CNT_RX_GOOD = CNT_DUPLICATE + CNT_FORWARDED + CNT_BUFFER_FULL + G

where G is the number of good frames in range that a lane reset discarded before their
result returned. G is between 0 and CNT_RESET_DROP, and it is 0 in a test without lane
resets.

For tool port p, once the design is quiet,

.. code-block:: text

   CNT_OFFERED = CNT_TX_FRAMES + CNT_QUEUE_FULL + CNT_PORT_DOWN + CNT_TX_CUT
               + CNT_TX_ABORT + CNT_LANE_RESET

with every counter that of port p. Summed over both ports, CNT_OFFERED equals the sum
over the lanes of CNT_FORWARDED, each weighted by the number of ports in the lane's
egress map at the frame's forwarding decision. With a constant map of both ports for
every lane, the sum is twice the sum of CNT_FORWARDED.

The design is quiet when, for at least 20 µs, no tap has sent a frame, no register has
been written, every tool queue and transmit FIFO has drained and no lane or transmit
reset has started or ended. A lane may be left disabled or in reset, and a tap clock may
be left stopped. A clock whose last edge is a frame's first RX_DV sample is the
exception, because it leaves that frame uncounted (Mark margin at a clock stop). So is a
clock that runs off rate and then stops with a burst's first word not yet written,
because the lane reads the port's count only when ``clk_ok`` falls. The 20 µs cover a lane reset's counts, which reach the counters
at one per core cycle per port, and the 0.5 µs of CNT_TX_CUT after a transmit reset. A
core reset clears every counter, so the identities hold from the last core reset. The frames that it discards are not
counted.

How each loss is counted
~~~~~~~~~~~~~~~~~~~~~~~~

The receive MAC writes a WT_MARK word when a frame starts on the tap, ahead of any other
word of the frame, so the lane sees every frame whatever became of its bytes. A burst of
one byte is written as its WT_ERR alone, in the same cycle. While the
MAC is held, it writes a WT_MARK with ``data[0]`` = 1 for each frame that starts, and
nothing else, and the lane counts it CNT_HELD_DROP in any state of its own. When a hold
reaches the MAC in the middle of a frame, the MAC ends that frame with a WT_ERR of cause
ERR_CUT.

The lane keeps one open frame, from its WT_MARK to its WT_ENDn or WT_ERR. When
``clk_ok`` falls with a frame open, the lane counts it CNT_PARTIAL at once, because a
stopped clock may never return, and then skips the rest of that frame. Those words were
written when the clock came back and end with an ERR_CUT or the frame's own end word.
The skip takes every word up to and including the next WT_ENDn or WT_ERR, and ends
without taking the word at the next WT_MARK, or at the next WT_START when the cut frame
had already had its START. When a lane reset empties the lane with a frame open, the
frame counts CNT_RESET_DROP and the lane skips its rest in the same way. A WT_MARK that
reaches a lane in reset starts a frame that the lane cannot take, which counts
CNT_RESET_DROP, and the rest of that frame is skipped. Other words that reach a lane in
reset are not taken, and a WT_ERR among them counts by its cause. An ERR_CUT that ends an open frame counts CNT_RESET_DROP
while the lane is in reset and CNT_PARTIAL while it runs. A frame that is cut by a lane
reset and a clock loss together counts one of the two.

A clock loss also counts the bursts that the port reports as not yet written (Clock
loss and return). The open frame and up to two such bursts can count CNT_PARTIAL in one
cycle, and the lane passes them to the counter one per core cycle. The lane then owes
each of these bursts its first word. While a burst is owed, the next WT_MARK, with or
without the held bit, or the next WT_ERR that arrives with no frame open and nothing
being skipped, is taken as that first word and skipped without a count. After a WT_MARK
without the held bit the rest of that burst is skipped as a cut frame's tail is. This
holds in every lane state, so an owed burst never counts CNT_RESET_DROP, CNT_HELD_DROP
or the cause of its error word. The first words come in the order of the bursts, after
the rest of the open frame, because the MAC writes them in that order when the clock
returns. A core reset clears what the lane owes, with the counters.

At a lane reset the lane walks its frame list. A frame without its result counts
CNT_RESET_DROP. A forwarded frame counts CNT_LANE_RESET on each port in its egress map
whose reader had not reached it, and nothing on the lane, since it already counted
CNT_FORWARDED. A frame whose every port had taken or refused it, or that hit, counts
nothing more. The eight lanes' CNT_LANE_RESET counts of one port are summed in the
egress and reach the counter at one per core cycle, so eight lanes reset together with
full lists take about 11 µs to be counted.
