Board controller library
========================

The board controller reaches the image through one C99 library, ``sw/lib/jolof.c``,
whose interface is ``sw/include/jolof.h``. Register addresses, fields, counter indices
and status codes come from ``sw/include/jolof_regs.h``, which ``scripts/regmap.py``
generates from the register table ``regs/registers.toml``. The same table generates the
register tables of the interface document, and ``make regmap`` checks the constants of
the RTL package against it, so the firmware and the image are built from one map.

The library holds no state of its own apart from the ``jd_device`` that the caller
passes in. It builds without an operating system, allocates no memory and calls
nothing but the two functions that the board's firmware supplies. Every function
returns ``JD_OK`` (0) or a negative result.

Transport
---------

The firmware supplies a transaction function and a sleep function, and
``jd_init`` stores them with a context pointer that is passed back to both. One call of
the transaction function is one QSPI transaction, from CS_N falling to CS_N rising, as
defined in the interface's Transactions section. The master drives ``out_bytes``
bytes at two SCK clocks a byte, high nibble first, releases IO for ``dummy_bytes`` x 2
clocks and then samples ``in_bytes`` bytes. It returns 0 on success and any other
value when the transport itself failed.

.. list-table:: Transactions
   :header-rows: 1
   :widths: 10 42 10 38

   * - Access
     - out
     - dummy
     - in
   * - read
     - 0x0B, address[15:8], address[7:0]
     - 4
     - status, data[31:24], data[23:16], data[15:8], data[7:0]
   * - write
     - 0x02, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8],
       data[7:0]
     - 4
     - status

The sleep function waits at least the given number of microseconds. It may be left
NULL, in which case the library polls without pausing and its waits become shorter in
time but not in count.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Result
     - Meaning
   * - ``JD_OK``
     - the access or operation completed with ST_OK
   * - ``JD_E_RANGE``
     - ST_RANGE, the value was refused and the register kept its old value
   * - ``JD_E_ADDRESS``
     - ST_ADDRESS, an unmapped address or a write to a read-only register
   * - ``JD_E_TIMEOUT``
     - ST_TIMEOUT on every attempt, or on a write that the library does not repeat
   * - ``JD_E_IN_RESET``
     - ST_IN_RESET on every attempt
   * - ``JD_E_COMMAND``
     - ST_COMMAND, the image did not recognize the command byte
   * - ``JD_E_STATUS``
     - a status byte that is none of the six codes
   * - ``JD_E_TRANSPORT``
     - the transaction function returned nonzero
   * - ``JD_E_ID``
     - the ID register does not hold ``JD_ID_VALUE``
   * - ``JD_E_ARGUMENT``
     - an argument outside its field or range, or a NULL pointer. Nothing was sent.
   * - ``JD_E_BUSY``
     - MDIO_CMD refused while busy, or a wait that did not end within its poll limit

``jd_result_name`` gives a short name for each result, for logs.

Retry rule
----------

The interface's Requests that meet section defines what each status says about the
access. The library acts on it as follows, in ``jd_read``, ``jd_write`` and every function
built on them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Status
     - Action
   * - ST_IN_RESET
     - Nothing was done. The access is repeated after ``JD_RETRY_SLEEP_US`` (10 µs), up
       to ``JD_RETRY_LIMIT`` (8) attempts in all, so a core reset of 0.34 µs and the two
       SCK clocks after it are ridden out.
   * - ST_TIMEOUT, read
     - Repeated as for ST_IN_RESET, because a read changes nothing that a second read
       would see differently. A COUNTER_LOW read only latches the snapshot again.
   * - ST_TIMEOUT, write
     - Repeated as for ST_IN_RESET, except for RESET, EVENTS and MDIO_CMD. A write to
       those may have been done and has side effects, so ``jd_write`` returns
       ``JD_E_TIMEOUT`` after the first attempt and the caller reads back. The library's
       own functions that write them read back as described below.
   * - any other
     - Returned at once.

A transport failure is never retried. ``jd_read`` returns 0 in ``*value`` whenever the
result is not ``JD_OK``.

The functions that write RESET or MDIO_CMD read the register back after
``JD_E_TIMEOUT`` and write again only when the read-back shows that the write was not
done.

- ``jd_lane_reset`` compares RESET[9:0] with the written value.
- ``jd_clear_table`` checks RESET[16]. When it reads 0 the clear is written again, which
  at worst clears the table twice.
- ``jd_mdio_read`` and ``jd_mdio_write`` compare MDIO_CMD with the written command.
- ``jd_core_reset`` writes a marker into SCRATCH before RESET[31]. The core reset
  returns SCRATCH to 0, so a SCRATCH that still holds the marker once the core answers
  ST_OK shows that the reset was not done, and RESET[31] is written again.

Bring-up after a board reset
----------------------------

``jd_bring_up`` applies the reset values of every register in the order below, and
``jd_bring_up_config`` does the same with the values of a ``jd_config``, which
``jd_default_config`` fills with the reset values. The whole configuration is checked
before the first access, and a value outside its field returns ``JD_E_ARGUMENT`` with
nothing sent.

1. Clock. STATUS is read until it answers ST_OK with STATUS[0] set, because the core
   stays in reset until the PLL has locked and answers ST_IN_RESET meanwhile. The
   limit is ``JD_PLL_POLLS`` (1,000) reads.
2. ID. ID must equal ``JD_ID_VALUE`` of the generated header. On a mismatch bring-up
   stops with ``JD_E_ID`` before any write, so firmware built for another map never
   configures the image.
3. PHY reset. PHY_RESET is written 0 and the library sleeps for ``JD_PHY_WAIT_US``
   (100 ms). The figure is assumed and must be replaced by the PHY's own reset-to-MDIO
   time.
4. Tool-port link. TOOL_PHY and then LINK_SOURCE are written for each port, so that a
   polled port reads the right PHY from its first round.
5. Configuration. LANE_ENABLE is written 0 first, so that no lane receives with a
   half-written configuration. WINDOW, MAX_FRAME, each lane's LANE_MASK, LANE_EGRESS,
   BLANK_A and BLANK_B, then BLANK_APPLY for all lanes and IRQ_ENABLE follow.
6. Lane enable. LANE_ENABLE is written with the configured lanes.
7. Table clear. RESET[16] is written and RESET is read until bit 16 reads 0, so no
   entry made before the configuration can drop a frame.

Steps 3 to 7 use the functions described below, with their argument checks and waits.
Bring-up returns the first result that is not ``JD_OK`` and leaves the image as that
step left it.

Configuration
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Function
     - Registers and checks
   * - ``jd_set_window``
     - WINDOW, 10 to 30,000 µs
   * - ``jd_set_max_frame``
     - MAX_FRAME, 64 to 2,000 bytes
   * - ``jd_set_mask``
     - LANE_MASK of one lane, bits [4:0] only
   * - ``jd_set_egress``
     - LANE_EGRESS of one lane, bits [1:0] only
   * - ``jd_stage_ranges``
     - BLANK_A and BLANK_B of one lane. Offset and length 0 to 2,047, ``from_layer3``
       0 or 1, and a NULL range is written as off (length 0). Both are checked before
       either is written.
   * - ``jd_apply_ranges``
     - BLANK_APPLY with a lane mask, bits [7:0] only
   * - ``jd_read_applied``
     - BLANK_A_APPLIED and BLANK_B_APPLIED of one lane, decoded. A NULL pointer skips
       that range.
   * - ``jd_set_lane_enable``
     - LANE_ENABLE, bits [7:0] only
   * - ``jd_lane_reset``
     - RESET[7:0], read-modify-write. A nonzero ``hold`` sets the lanes' bits and
       leaves them set. A zero ``hold`` sets them, clears them and reads STATUS until
       STATUS[31:24] shows the lanes back in service. The lane mask must be 1 to 0xFF.
   * - ``jd_core_reset``
     - RESET[31], then SCRATCH until the core answers ST_OK (see Retry rule)
   * - ``jd_clear_table``
     - RESET[16], read-modify-write, then RESET until bit 16 reads 0
   * - ``jd_set_link_source``
     - one port's field of LINK_SOURCE, read-modify-write, source 0 to 2
   * - ``jd_set_tool_phy``
     - one port's field of TOOL_PHY, read-modify-write, address 0 to 31
   * - ``jd_mdio_read``, ``jd_mdio_write``
     - MDIO_STATUS until idle, MDIO_CMD, then MDIO_STATUS until idle. PHY and register
       address 0 to 31.

Every read-modify-write of RESET keeps bits [9:0] and writes bits 16 and 31 only when
it means to, because RESET[16] reads 1 while a clear runs and writing it back would
start another clear. RESET[9:8] (the transmit resets) and the other registers are
reached through ``jd_read`` and ``jd_write``.

Counters
--------

``jd_read_counter`` reads COUNTER_LOW and then COUNTER_HIGH of the same index, with no
other counter read between, and returns the 48-bit value. The low read latches bits
[47:32] into the snapshot, so a carry into bit 32 between the two reads does not tear
the value, and the result is the count at the low read. If either read must be
repeated under the retry rule, the pair starts again from the low word, because a core
reset between the two reads clears the snapshot. Indices 0 to 175 are accepted, and
unused ones read 0. ``jd_lane_counter``, ``jd_port_counter`` and ``jd_table_counter``
take a lane, port or cause and check it against ``JD_LANE_EVENTS``, ``JD_PORT_EVENTS``
and ``JD_TABLE_EVENTS``.

The snapshot is shared by all counters, so counter reads from two threads or from an
interrupt handler must not interleave. The library takes no lock.

Waits
-----

Every wait polls a register a fixed number of times with ``JD_POLL_SLEEP_US`` (10 µs)
of sleep between polls, and returns ``JD_E_BUSY`` when the limit is reached. The times
below count the sleeps only, and each poll adds one QSPI transaction (about 1 µs at 25
MHz).

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Wait
     - Polls
     - Sleep
     - Expected length
   * - PLL lock in bring-up
     - 1,000
     - 10 ms
     - lock time of the PLL after the board reset (assumed under 10 ms)
   * - core reset
     - 100
     - 1 ms
     - 0.34 µs and two SCK clocks
   * - table clear
     - 100
     - 1 ms
     - about 5.5 µs
   * - lane back in service
     - 1,000
     - 10 ms
     - the lane's drain, which waits for its bursts to finish
   * - MDIO idle, before and after a command
     - 100
     - 1 ms
     - one operation of 33.3 µs, after at most one poll's operation

Tests
-----

``make firmware`` builds the library with ``-std=c99 -Wall -Wextra -Werror -pedantic``
and runs ``sw/tests/test_jolof.c`` on the host, against a model of the register file
in ``sw/tests/fake_device.c``. The model decodes every transaction and counts a framing
error for any other byte count, dummy length or command. It keeps the registers, range
checks, counters with their snapshot, the core reset, the clear, the lane drain and an
MDIO bus with PHY registers, and it can answer a scripted status with or without doing
the access. The tests check the byte encoding of both transactions, every status
code and the retry rule, the 48-bit rule with a carry between the two reads, each
function's argument checks, the read-back after a timed-out RESET or MDIO_CMD write,
every wait's limit and the bring-up order.

On commit 3291c1a ``make firmware`` ran 466 checks with 0 failed. Seven faults are
planted in copies of the library (``tests/cases/firmware``), and the target fails
unless the tests fail on each. They drop the retry on ST_IN_RESET, repeat a timed-out
RESET write, shift the high counter word by 31, write RESET back with bit 16, send 8
dummy bytes, accept a window of 30,001 µs and stop an MDIO wait after one poll.

These tests run against the model, so they show that the library follows the interface
as the model reads it. The top-level test ``firmware`` (tb/top/README.rst) runs the
library against the RTL through the QSPI pins. It brings the image up, configures two
lanes with masks, a window and byte ranges, runs a short duplicate stream and compares
every counter of those lanes, both tool ports and the table, read through the library,
with the testbench's own counts. A copy of the library that reads a counter's high word
first must fail it (``firmware_counter_fault``). On the RTL it reaches the ST_OK,
ST_RANGE and ST_ADDRESS paths, not the retry rule.

What the library does not do
----------------------------

- It does not configure the PHYs. The board's firmware must advertise 1000BASE-T only,
  with downshift off, on the taps and the tool ports, as the interface and the
  specification require.
- It does not handle ``irq_n``, EVENTS or IRQ_ENABLE beyond writing IRQ_ENABLE in
  bring-up. EVENTS is a write-1-to-clear register with side effects, and a firmware
  that clears it must follow the retry rule for it.
- It does not lock. One caller at a time must use a ``jd_device``.
- It does not control the PLL, the board reset or the configuration flash.
- It does not check the link state, the tap clocks or the counters' accounting
  identities.
