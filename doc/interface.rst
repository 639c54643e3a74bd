jolof-dedup interface
=====================

This document gives what is seen at the pins and registers of ``jolof_top``. The design
behind it, with the derivations of its figures, is in jolof-dedup specification. The
ball of every port is in the Pin table.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 12 53

   * - Port
     - Dir
     - Bank
     - Standard
     - Function
   * - ``clk_ref``
     - in
     - 0
     - LVCMOS33
     - 25 MHz reference into the PLL, on A6
   * - ``rst_board_n``
     - in
     - 0
     - LVCMOS33
     - board reset, active low, asynchronous
   * - ``tap_rxc[7:0]``
     - in
     - 7, 6, 2, 3
     - LVCMOS25
     - RGMII receive clock of tap i, 125 MHz, on a PCLKT pin
   * - ``tap_rx_ctl[7:0]``
     - in
     - 7, 6, 2, 3
     - LVCMOS25
     - RGMII RX_CTL of tap i
   * - ``tap_rxd[7:0][3:0]``
     - in
     - 7, 6, 2, 3
     - LVCMOS25
     - RGMII RXD of tap i (bits 4i+3 to 4i when flattened)
   * - ``tool_txc[1:0]``
     - out
     - 7, 2
     - LVCMOS25
     - RGMII transmit clock of tool port p, 125 MHz, edge-aligned with TXD
   * - ``tool_tx_ctl[1:0]``
     - out
     - 7, 2
     - LVCMOS25
     - RGMII TX_CTL of tool port p
   * - ``tool_txd[1:0][3:0]``
     - out
     - 7, 2
     - LVCMOS25
     - RGMII TXD of tool port p
   * - ``tool_rxc[1:0]``
     - in
     - 7, 2
     - LVCMOS25
     - receive clock of tool port p, watched for link only
   * - ``tool_rx_ctl[1:0]``
     - in
     - 7, 2
     - LVCMOS25
     - RX_CTL of tool port p, watched for link only
   * - ``tool_rxd[1:0][3:0]``
     - in
     - 7, 2
     - LVCMOS25
     - RXD of tool port p, watched for link only
   * - ``qspi_sck``
     - in
     - 0
     - LVCMOS33
     - QSPI clock up to 25 MHz, running only while ``qspi_cs_n`` is low, on B11
   * - ``qspi_cs_n``
     - in
     - 0
     - LVCMOS33
     - QSPI chip select, active low
   * - ``qspi_io[3:0]``
     - inout
     - 0
     - LVCMOS33
     - QSPI data
   * - ``irq_n``
     - out
     - 0
     - LVCMOS33
     - interrupt, active low, push-pull
   * - ``mdc``
     - out
     - 0
     - LVCMOS33
     - MDIO clock, 1.953 MHz
   * - ``mdio``
     - inout
     - 0
     - LVCMOS33
     - MDIO data, one bus to all ten PHYs
   * - ``phy_rst_n[1:0]``
     - out
     - 7, 2
     - LVCMOS25
     - reset of the left (bank 7) and right (bank 2) PHYs, active low
   * - ``led[3:0]``
     - out
     - 1
     - LVCMOS33
     - status, high when lit

Taps 0 and 1 are in bank 7, taps 2 and 3 in bank 6, taps 4 and 5 in bank 2 and taps 6
and 7 in bank 3. Tool port 0 is in bank 7 and tool port 1 in bank 2.

.. list-table:: LEDs
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Lit while
   * - 0
     - the PLL is locked
   * - 1
     - any tap clock is good
   * - 2
     - tool port 0 link is up
   * - 3
     - tool port 1 link is up

``phy_rst_n[i]`` is low while the board reset is asserted or PHY_RESET[i] is set.
``irq_n`` is low while EVENTS and IRQ_ENABLE have a set bit in common.

RGMII
-----

The taps receive RGMII at 1000 Mb/s with the clock delay added by the PHY, so RXC is
centered in the data eye at the pins. The rising edge carries RXD bits 3:0 of a byte and
RX_DV on RX_CTL, and the falling edge bits 7:4 and RX_DV xor RX_ER. A frame is any number
of 0x55 bytes, 0xD5, then the frame with its FCS. The receive budget is in the
specification's I/O timing section.

The tool ports transmit RGMII at 1000 Mb/s with TXC edge-aligned to TXD and TX_CTL, and
the PHY adds the clock delay. A frame is seven 0x55 bytes, 0xD5 and the frame as it was
received, FCS included. At least 12 bytes of IFG separate frames. A frame cut by a
transmit reset ends with one cycle of TX_ER (TX_CTL high on the rising edge and low on
the falling edge) and then TX_CTL low. TX_CTL is low while the transmit side is in reset.

The tool ports' receive pins carry only RGMII in-band status, which is one of the link
sources described under Tool-port link.

QSPI
----

Transactions
~~~~~~~~~~~~

The board controller is the master, in SPI mode 0. SCK idles low and runs only while
CS_N is low. The slave samples IO[3:0] on the rising edge of SCK and changes its outputs
on the falling edge. Every phase carries 4 bits per clock, most significant nibble
first. Clocks are counted by rising edges from 1 after CS_N falls.

A board reset ends any transaction. If it ends while CS_N is low, the slave ignores the
rest of that transaction, or the whole of one whose CS_N fell during the reset, makes no
request and drives no IO until CS_N next falls. The master must raise CS_N and start
the access again.

.. list-table:: Read, command 0x0B
   :header-rows: 1
   :widths: 16 16 20 48

   * - Clocks
     - Phase
     - Driven by
     - Contents
   * - 1, 2
     - command
     - master
     - 0x0B
   * - 3 to 6
     - address
     - master
     - 16-bit register address
   * - 7 to 14
     - dummy
     - none
     - turnaround and core round trip
   * - 15, 16
     - status
     - slave
     - status byte
   * - 17 to 24
     - data
     - slave
     - 32-bit register value, zero unless the status is ST_OK

.. list-table:: Write, command 0x02
   :header-rows: 1
   :widths: 16 16 20 48

   * - Clocks
     - Phase
     - Driven by
     - Contents
   * - 1, 2
     - command
     - master
     - 0x02
   * - 3 to 6
     - address
     - master
     - 16-bit register address
   * - 7 to 14
     - data
     - master
     - 32-bit value
   * - 15 to 22
     - dummy
     - none
     - core round trip
   * - 23, 24
     - status
     - slave
     - status byte

A write is done only when its status is ST_OK, and the master must read the status of
every write.

The slave makes its request to the core on the rising edge that samples the last
address nibble of a read (clock 6) or the last data nibble of a write (clock 14). The
status is chosen at the falling edge after clock 14 of a read or clock 22 of a write,
eight clocks later.

.. begin status codes, generated by scripts/regmap.py from regs/registers.toml

.. list-table:: Status codes
   :header-rows: 1
   :widths: 10 16 74

   * - Code
     - Name
     - Meaning
   * - 0x5A
     - ST_OK
     - done
   * - 0xE1
     - ST_IN_RESET
     - no acknowledge came and the core was in reset, nothing was done
   * - 0xE2
     - ST_TIMEOUT
     - no acknowledge came within the dummy clocks. The request may or may not have been
       done, and a read returns no data.
   * - 0xE3
     - ST_RANGE
     - value outside the register's range, or MDIO_CMD written while busy, nothing
       written
   * - 0xE4
     - ST_COMMAND
     - unknown command, no request made
   * - 0xE5
     - ST_ADDRESS
     - unmapped address, or a write to a read-only register, nothing done

.. end status codes

An acknowledge seen by the status point gives ST_OK, ST_RANGE or ST_ADDRESS as the core
reports it. Without one, the status is ST_IN_RESET when the slave sees the core in reset
and ST_TIMEOUT otherwise. For an unknown command the slave drives ST_COMMAND in every
byte from the falling edge after clock 14 until CS_N rises, so a master that framed it
as either a read or a write reads ST_COMMAND.

Turnaround
~~~~~~~~~~

The master drives IO up to clock 6 of a read or clock 14 of a write and must release it
before the falling edge after clock 14 of a read or clock 22 of a write. The slave drives
IO from that falling edge until the falling edge after clock 24, and releases it at once
when CS_N rises. It never drives IO outside the status and read-data phases. CS_N falls
and rises while SCK is low, falls at least half an SCK period before the first rising
edge, and stays high for at least one SCK period between transactions.

Dummy clocks
~~~~~~~~~~~~

The acknowledge crosses into SCK through a two-flop synchronizer, so it must reach the
slave within seven of the eight dummy clocks, 280 ns at 25 MHz. The core takes the
request through its own two-flop synchronizer, executes it and raises the acknowledge in
about ten core cycles (107 ns), which leaves about 170 ns. A slower SCK only adds
margin.

A write takes effect in the core cycle after the one that executes it and raises the
acknowledge. The next request can reach the core no sooner than the rest of the SCK
period after the request edge, the CS_N high time and clocks 2 to 6 of a read, at least
220 ns (more than 20 core cycles) at 25 MHz, so every access after a write sees the
written value. The control testbench measures 25 core cycles between a write cut at its
request edge and the read that follows it with 40 ns (one SCK period) of CS_N high.

Pin timing
~~~~~~~~~~

.. list-table:: QSPI budget at 25 MHz, half period 20 ns
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Value
     - Status
   * - Slave output, SCK pin falling to IO pin (clock insertion, flop, output buffer)
     - 10 ns
     - assumed
   * - Board flight time
     - 1 ns
     - assumed
   * - Left for the master's setup before the next rising edge
     - 9 ns
     -

The routed part runs from the output flop to the pad, 1.4 to 2.3 ns for the data and
2.4 to 3.0 ns for the output enable on the four seeds of 31eccbe. The clock-tree
insertion and the buffer delays are not in the Trellis timing data. The master's data
changes on the falling edge and is sampled by the slave half a period later, on a clock
delayed by the clock-tree insertion. The input budget below takes the master's figures
as assumed, and a board controller with a longer output delay must keep SCK slower.

.. list-table:: QSPI input budget at 25 MHz, master to slave
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Value
     - Status
   * - Master output delay after SCK falling, at its pins, maximum and minimum
     - 8 ns, 0 ns
     - assumed
   * - Board flight time and skew between SCK and IO
     - 1 ns
     - assumed
   * - Input buffer and route from the IO pin to the sampling flop, maximum
     - 4 ns
     - assumed
   * - Clock-tree insertion from the SCK pin to the sampling flop, minimum and maximum
     - 1 ns, 5 ns
     - assumed
   * - Flop setup and hold
     - 0.3 ns, 0.2 ns
     - assumed
   * - Setup slack: 20 - 8 - 1 - 4 + 1 - 0.3
     - 7.7 ns
     -
   * - Hold slack: 20 + 0 - 1 - 5 - 0.2, data changing half a period after the sample
     - 13.8 ns
     -

No figure in this table comes from the Trellis timing data, which has neither the
clock-tree insertion nor the I/O buffer delays, and nextpnr does not time paths from
input pins.

Registers
---------

Register map
~~~~~~~~~~~~

Registers are 32 bits at 16-bit addresses. Bits outside a register's fields read as 0
and are ignored on write, except in WINDOW and MAX_FRAME, whose whole 32-bit value is
range-checked. Every register returns to its reset value on a core or board reset.

.. begin register map, generated by scripts/regmap.py from regs/registers.toml

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 13 47

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x4A440104
     - [31:16] 0x4A44, [15:8] major version 1, [7:0] minor version 4
   * - 0x0001
     - STATUS
     - RO
     -
     - see STATUS fields
   * - 0x0002
     - RESET
     - RW
     - 0
     - see RESET fields
   * - 0x0003
     - WINDOW
     - RW
     - 250
     - [15:0] window in µs, 10 to 30,000
   * - 0x0004
     - MAX_FRAME
     - RW
     - 1522
     - [10:0] bytes including FCS, 64 to 2,000
   * - 0x0005
     - LANE_ENABLE
     - RW
     - 0xFF
     - [7:0] lane enabled, 0 holds the lane as a lane soft reset does
   * - 0x0006
     - TIME
     - RO
     -
     - [15:0] microsecond time base
   * - 0x0007
     - BLANK_APPLY
     - WO
     - 0
     - [7:0] write 1 to apply lane l's staged byte ranges. Reads 0.
   * - 0x0008
     - MDIO_CMD
     - RW
     - 0
     - see MDIO
   * - 0x0009
     - MDIO_STATUS
     - RO
     - 0
     - [31] busy, [15:0] data of the last read that MDIO_CMD started
   * - 0x000A
     - PHY_RESET
     - RW
     - 0
     - [0] hold the left PHYs (bank 7) in reset, [1] the right PHYs (bank 2)
   * - 0x000B
     - EVENTS
     - RW1C
     - 0
     - [7:0] tap i clock lost, [9:8] tool port link changed
   * - 0x000C
     - IRQ_ENABLE
     - RW
     - 0
     - [9:0] events that drive ``irq_n``
   * - 0x000D
     - LINK_SOURCE
     - RW
     - 0xA
     - [1:0] link source of tool port 0, [3:2] of port 1, see Tool-port link
   * - 0x000E
     - TOOL_PHY
     - RW
     - 0x0908
     - [4:0] MDIO address of tool port 0's PHY, [12:8] of port 1's
   * - 0x000F
     - SCRATCH
     - RW
     - 0
     - [31:0] free
   * - 0x0100 + 16 l
     - LANE_MASK
     - RW
     - 0x1F
     - [4:0] mask bits of lane l
   * - 0x0100 + 16 l + 1
     - LANE_EGRESS
     - RW
     - 0x3
     - [1:0] tool ports of lane l
   * - 0x0100 + 16 l + 2
     - BLANK_A
     - RW
     - 0
     - staged range A of lane l, see BLANK fields
   * - 0x0100 + 16 l + 3
     - BLANK_B
     - RW
     - 0
     - staged range B of lane l
   * - 0x0100 + 16 l + 4
     - BLANK_A_APPLIED
     - RO
     - 0
     - range A that lane l uses
   * - 0x0100 + 16 l + 5
     - BLANK_B_APPLIED
     - RO
     - 0
     - range B that lane l uses
   * - 0x1000 + 2 i
     - COUNTER_LOW
     - RO
     - 0
     - counter i bits [31:0], latches bits [47:32] into the snapshot
   * - 0x1000 + 2 i + 1
     - COUNTER_HIGH
     - RO
     - 0
     - [15:0] snapshot, bits [47:32] of the counter last read low

.. end register map

Every other address is unmapped and answers ST_ADDRESS. That includes offsets 6 to 15 of
each lane block and counter addresses beyond index 175. A write to a
read-only register answers ST_ADDRESS. A write to WINDOW or MAX_FRAME whose value is
outside the range, or to LINK_SOURCE with either field at 3, answers ST_RANGE and keeps
the old value.

.. begin STATUS fields, generated by scripts/regmap.py from regs/registers.toml

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Contents
   * - [0]
     - PLL locked. A read can only succeed with the PLL locked, so it reads 1.
   * - [1]
     - table clear in progress
   * - [15:8]
     - tap i clock good (``clk_ok``)
   * - [17:16]
     - tool port p link up, from the source chosen in LINK_SOURCE
   * - [31:24]
     - lane l in reset

.. end STATUS fields

.. begin RESET fields, generated by scripts/regmap.py from regs/registers.toml

.. list-table:: RESET fields
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Contents
   * - [7:0]
     - lane soft reset of lane l, held while set
   * - [9:8]
     - transmit reset of tool port p, held while set
   * - [16]
     - write 1 to clear the table. Reads 1 until the clear has ended.
   * - [31]
     - write 1 to reset the core domain. The write is acknowledged with ST_OK and the
       core is then reset, which clears the whole register. Reads 0.

.. end RESET fields

Lane l's registers start at 0x0100 + 16 l, for l = 0 to 7. The bits of LANE_MASK are
given in the specification's Masks section.

.. begin BLANK fields, generated by scripts/regmap.py from regs/registers.toml

.. list-table:: BLANK fields
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Contents
   * - [10:0]
     - offset in bytes, 0 to 2,047
   * - [26:16]
     - length in bytes, 0 to 2,047. 0 turns the range off.
   * - [31]
     - anchor. 0 counts the offset from byte 0 of the frame (the first byte of the
       destination address), 1 from the start of layer 3, L = 14 + 4 x tags.

.. end BLANK fields

BLANK_A and BLANK_B hold staged values, and BLANK_A_APPLIED and BLANK_B_APPLIED the pair
that the lane uses. Writing 1 to bit l of BLANK_APPLY copies both staged ranges of lane l
into its applied pair in one core cycle. Several bits apply several lanes together, and
a 0 bit changes nothing. Every field value is legal, so these writes never answer
ST_RANGE. A lane soft reset and LANE_ENABLE leave the ranges as they are. Which bytes a
range blanks is defined in the specification's Byte ranges section.

Counters
~~~~~~~~

Counter i is a 48-bit count that wraps and is cleared only by a core or board reset. The
lane, port and table causes and their indices are listed in the specification's
Counters section (lane l cause c at 16 l + c, port p cause c at 128 + 16 p + c, table
cause c at 160 + c). Lane causes 0 to 12, port causes 0 to 6 and table causes 0 to 3 are
used, and every other index in range is unused. At 11.9 M events per second a counter
wraps after 274 days. The accounting identities that the counters satisfy are given in
the same section.

A COUNTER_LOW read returns bits [31:0] and latches bits [47:32] into a single snapshot
register shared by all counters. A COUNTER_HIGH read at any counter address returns the
snapshot, so the master reads the low word and then the high word of one counter with
no other counter read between. A COUNTER_LOW read of an unused index returns 0 with
ST_OK and latches 0. The value read includes every event that reaches the counter up to
the third core cycle after the one in which the read executes, and a later event
appears in the next read. No event is lost or counted twice, whenever the read comes.

MDIO
----

``mdc`` is the core clock divided by 48, 1.953 MHz (512 ns), high for the first half of
each period. It runs whenever the board reset is released, during a core reset too. A
write to MDIO_CMD that is accepted sets MDIO_STATUS[31] and starts one clause 22
operation as soon as the bus is free. The bus is shared with the link poll (see
Tool-port link).

.. begin MDIO_CMD fields, generated by scripts/regmap.py from regs/registers.toml

.. list-table:: MDIO_CMD fields
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Contents
   * - [4:0]
     - register address
   * - [9:5]
     - PHY address
   * - [10]
     - 1 for a read, 0 for a write
   * - [31:16]
     - write data

.. end MDIO_CMD fields

The frame is 32 preamble ones, start 01, opcode 01 (write) or 10 (read), PHY address,
register address, turnaround and 16 data bits, 64 MDC periods (32.8 µs) in all. The
master changes ``mdio`` on the falling edge of ``mdc``, 256 ns before the rising edge on
which the PHY samples it. For a read it releases ``mdio`` from the turnaround on, and it
samples the PHY's data through a two-flop synchronizer. The sample is taken two core
cycles (21 ns) before the rising edge that ends the bit, 46 core cycles (491 ns) after
the rising edge on which the PHY launched it. When the operation ends, MDIO_STATUS[31]
falls and a read's data is in MDIO_STATUS[15:0]. ``mdio`` is released between operations
and during a board reset. The ten PHYs sit at distinct addresses set by the board, and
``mdio`` has the pull-up that clause 22 requires, so a read that no PHY answers returns
0xFFFF.

A core reset never cuts an operation at a PHY. An operation on the wire when the reset
starts runs to its end: a write sends every bit as written, and a read leaves ``mdio``
released from its turnaround on while the PHY drives its data. Its result is dropped. No
operation starts while the core is in reset, and the first one after it, host or poll,
starts only after the cut operation has ended, so every PHY sees 32 preamble ones before
it. What the host sees is given under Requests that meet. A board reset clears the
master at once and releases ``mdio``, because it also holds the PHYs in reset.

While the PLL is unlocked, ``clk_core`` and ``mdc`` with it may stop or run off-rate. A
stop only lengthens the operation, since clause 22 sets no maximum MDC high or low
time. A ``clk_core`` above 120 MHz would make the MDC period shorter than the 400 ns in
the budget below, and the image does not bound the PLL's output while it is unlocked.

.. list-table:: MDIO budget, MDC period 512 ns
   :header-rows: 1
   :widths: 44 18 12 26

   * - Figure
     - Value
     - Status
     - Source
   * - MDC period, high and low time made by the image
     - 512, 256 and 256 ns
     -
     -
   * - MDC period, high and low time required
     - at least 400, 160 and 160 ns
     - assumed
     - IEEE Std 802.3, clause 22, MDC (management data clock)
   * - Skew between the ``mdc`` and ``mdio`` pins, flops to pads
     - at most 5 ns
     - assumed
     - routes of 1.1 to 3.3 ns, enable 2.0 to 4.1 ns, on 31eccbe
   * - Write, setup and hold required by the PHY
     - 10 and 10 ns
     - assumed
     - IEEE Std 802.3, 22.3.4, MDIO timing relationship to MDC
   * - Write, setup and hold given (256 ns less the skew)
     - 251 and 251 ns
     -
     -
   * - Read, PHY output delay after the rising edge of MDC
     - 0 to 300 ns
     - assumed
     - IEEE Std 802.3, 22.3.4, MDIO timing relationship to MDC
   * - Read, margin to the sample (491 ns less the delay and the skew)
     - 186 ns
     -
     -
   * - Read, margin after the sample until the PHY launches the next bit (21 ns less the
       skew)
     - 16 ns
     -
     -

The routes come from the four seeds of the last full-size run. The output buffer delays
and the clock-tree insertion are not in the Trellis timing data, and the 5 ns covers
them.

Tool-port link
--------------

Each tool port has a link state (``link_up``). A frame granted to a port whose link is
down is refused and counts CNT_PORT_DOWN, and frames already queued are still sent. The
link state drives STATUS[17:16], EVENTS[9:8] and ``led[3:2]``. LINK_SOURCE chooses, for
each port, where the state comes from.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Source
     - Link up while
   * - 0
     - in-band status
     - the port's receive pins show RXC running and RGMII in-band status of link up at
       1000 Mb/s. The link rises after 16 consecutive passing windows of 256 ns and
       falls after two consecutive failing ones.
   * - 1
     - forced
     - always
   * - 2
     - polled
     - the last completed read of the port's PHY register 1 (BMSR), at the address in
       TOOL_PHY, had bit 2 set and was not 0xFFFF
   * - 3
     - reserved
     - a write answers ST_RANGE

Both ports reset to source 2, with port 0's PHY at address 8 and port 1's at 9. Those
addresses are the board's strapping assumed by this image, and a board with other
addresses writes TOOL_PHY. Polling is the default because link status in BMSR is
mandatory in every clause 22 PHY, whereas RGMII in-band status is optional and many
PHYs leave it off until configured. With in-band status as the default, a port cabled
to an analyzer through such a PHY would refuse every frame until the board controller
changed a PHY or image register. A forced link never refuses, so frames sent towards an
unplugged analyzer would count CNT_TX_FRAMES although they are lost, and users of a
visibility box expect every lost frame to be counted by cause. With polling, a port
comes up by itself after a reset, STATUS and the LEDs follow the cable, and frames for
an unplugged analyzer count CNT_PORT_DOWN. The cost is a slower reaction than in-band
status, given below.

The poll reads BMSR of each port on source 2, port 0 first, in rounds. A round starts
when a core reset ends, every 2^15 core cycles (349.5 µs) after that, and after every
accepted write to LINK_SOURCE or TOOL_PHY. Each read is one MDIO operation of 64 MDC
periods, which with its alignment to ``mdc`` takes at most 3,120 core cycles (33.3 µs).
At most one host command runs ahead of each read (see Requests that meet), so a change
of a PHY's link reaches ``link_up`` within 349.5 + 4 x 33.3 = 483 µs.

After a core reset the links of polled ports are down until their first reads. Those
reads wait for the rest of any operation that the reset cut (see MDIO), which is less
than one operation, and a host command written meanwhile goes ahead of port 0's read. A
second host command can go ahead of port 1's read. Port 0's link therefore takes its
first value within 3 x 3,120 = 9,360 core cycles (99.84 µs) of the end of the reset, and
port 1's within 5 x 3,120 = 15,600 core cycles (166.4 µs), unless LINK_SOURCE or
TOOL_PHY is written meanwhile. When no operation was cut, port 0's read starts in the
second core cycle after the reset and no host command can go first, so it ends within
33.3 µs.

BMSR bit 2 latches low in the PHY until it is read. A link that dropped since the
previous read therefore reads 0 once, and the port is down until the next round even
if its link has returned. A read of register 1 that MDIO_CMD starts at a polled port's
PHY address also clears that latch, so its value sets the port's link in the same way.
A read that no PHY answers, at an absent address or of a PHY held by PHY_RESET, returns
0xFFFF and counts as down. The polled link of a port on source 0 or 1 is held down, so a
port switched to source 2 is down until its first read after the write.

Only the in-band source checks the speed. A port on source 1 or 2 whose PHY has linked at
10 or 100 Mb/s is up, and the frames it sends are lost, so the board controller must
advertise 1000BASE-T only on the tool PHYs, as on the taps.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Reset
     - Seen at the ports
   * - board reset
     - ``phy_rst_n`` low. No frame is received or sent. ``irq_n`` high and ``mdio``
       released. The QSPI slave is reset, and its reset is released on the first two
       SCK edges after the board reset. A transaction that the board reset cuts, or
       one whose CS_N falls during it, does nothing (see QSPI), and the first
       transaction whose CS_N falls after the board reset has ended is served
       normally.
   * - PLL lock lost
     - as a core reset, held until the lock returns. ``led[0]`` goes out.
   * - core reset (RESET[31])
     - the write ends with ST_OK. The core is then in reset for at least 32 core cycles
       (0.34 µs), when a request that reaches the core is dropped and answers ST_TIMEOUT
       (ST_IN_RESET needs a longer reset, such as a lost PLL lock), and the table is then
       cleared for about 5.5 µs, when STATUS[1] reads 1 and no frame is forwarded. A
       frame on a tool port's wire ends with TX_ER. An MDIO operation on the wire runs to
       its end (see MDIO). Registers read their reset values afterwards, so the tool
       links are polled and down until their first reads (see Tool-port link).
   * - lane soft reset
     - the lane's tap is not received while the reset is held. STATUS[24 + l] is 1 from
       the write until the lane is back in service.
   * - transmit reset
     - a frame on the port's wire ends with TX_ER. It and every frame already in the
       port's 512-word transmit FIFO are lost, and each counts CNT_TX_CUT once. The port
       sends nothing while the reset is held and then sends the frames that waited in
       its queue.
   * - table clear
     - STATUS[1] and RESET[16] read 1 for about 5.5 µs, and no frame is forwarded or
       dropped as a duplicate meanwhile. Frames wait in the lanes.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two probes to one bucket, issued 1, 2, 3 or more cycles apart
     - The same as if the second ran after the first had finished. Two copies of one
       packet on any taps, probed within the window however close together, give one
       forwarded and one dropped frame, unless other inserts evicted the first copy's
       entry in between. Two different packets in one bucket are both inserted. The
       second overwrites the first only when the victim rule picks the first's way,
       which needs every way of the bucket written in the same microsecond (the lowest
       way wins a tie of ages).
   * - Two lanes probe in the same cycle
     - One is granted, by round robin, and the other waits up to seven cycles, or up to
       three more while a sweep op of its bank is overdue. When they are copies of one
       packet, which copy is forwarded is free.
   * - A probe and a sweep op on one bucket
     - Issue order. A sweep op ahead of the probe may retire ways the probe would have
       evicted as expired, so the probe writes an invalid way (EV_NONE) and CNT_RETIRED
       counts instead of CNT_EXPIRED_EVICT. Hits are the same either way, because a
       retirable way is never live.
   * - A probe waiting while a sweep op is overdue
     - The sweep op is issued first, at most three cycles after it became overdue, and
       lanes whose next probe is for that bank wait until it has gone.
   * - Sweep ops due while a table clear runs
     - The sweeper pauses until the clear ends. Sweep ops issued before the clear
       complete first and count their retirements, and the clear then erases every way.
   * - A frame starting while the lane's readers free buffer space
     - The room test at the frame's START uses the readers' positions of two core cycles
       earlier, so space freed in those cycles serves only later frames. A frame without
       room is hashed and probed all the same, and counts CNT_BUFFER_FULL on a miss.
   * - A single and a mirrored request at one port
     - Each port's arbiter serves lanes round robin on its own, so the order between
       lanes on a port is free. Each lane's frames reach each port in arrival order. On
       two idle ports a mirrored frame starts on both in the same cycle, and when one
       port is busy the other sends its copy without waiting. While the queue is full,
       room freed by the transmitter goes to the lane granted next, so how accepted
       frames divide between lanes is free, and one lane can take all of them for tens
       of microseconds.
   * - The two readers of one lane waiting for different frames
     - They share the lane's request bus and take turns of 8 core cycles, so while the
       lane runs neither waiting reader's request stays down for more than 8 consecutive
       cycles. Which port takes its frame first is free. Once both are granted, the two
       bursts run at the same time, each reader reading the buffer in its own alternate
       cycles.
   * - A grant while the port's queue drains
     - The fit test uses the free words of that cycle. A word counts as free from the
       cycle after it moves from the queue into the port's 4-word output buffer, not
       when it is sent.
   * - A grant at a port whose link is down and whose queue lacks room
     - The frame is refused and counts CNT_PORT_DOWN, not CNT_QUEUE_FULL. The link state
       is that of the cycle in which the port decides.
   * - Several lanes waiting for one port, some with the request bit down in the other
       reader's turn
     - The order between lanes is free, but the port's round robin never passes a
       waiting lane. From the core cycle after ``req_wait[l][p]`` rises until
       ``grant[l][p]``, port p grants other lanes at most seven times, with or without
       accept (jolof-dedup specification, Egress).
   * - A BLANK_A or BLANK_B write, or a BLANK_APPLY, while a lane receives
     - A staged write changes nothing that the lane uses. Every frame is hashed with one
       applied pair, the one in place at its start word, and never with a new range
       beside an old one. A frame whose start word the lane takes three or more core
       cycles after the apply executes uses the new pair, and an earlier one the old
       pair, including the frame that is arriving during the apply.
   * - A counter read and its increment in one cycle
     - The read includes that event, and every event that reaches the counter in the
       next three core cycles. A later event appears in the next read.
   * - Several events for one counter in one cycle
     - Each is counted. CNT_OFFERED and CNT_LANE_RESET of a port, CNT_BUFFER_FULL and
       CNT_RESET_DROP of a lane, and CNT_RETIRED take the extra events one per core
       cycle from a backlog, so a read can precede events still waiting there. After all
       eight lanes reset together, the CNT_LANE_RESET counts can take about 11 µs to
       arrive.
   * - COUNTER_LOW reads of two counters before a COUNTER_HIGH read
     - The snapshot holds the high bits of the second counter read, so the high word
       belongs to it.
   * - EVENTS written 1 to clear in the cycle a new event sets the bit
     - The clear takes effect in the core cycle after the write executes. An event in
       that cycle leaves its bit set. An event one cycle earlier, in the cycle the write
       executes, is cleared with the rest.
   * - An access during a core reset
     - ST_IN_RESET, or ST_TIMEOUT when the reset ended before the status point, and in
       both cases nothing is done, because the core drops every request it sees while in
       reset. A request that reaches the core just as the reset ends is carried out
       after it and answers ST_OK.
   * - An access just after a core reset
     - The slave sees the end of the reset through a two-flop synchronizer, so for about
       two SCK clocks an access can still answer ST_IN_RESET with nothing done. An
       access that answers ST_OK was done on the reset values.
   * - A write refused during a reset
     - ST_IN_RESET means the write was not done. The master writes again after the
       reset.
   * - A request without acknowledge
     - ST_TIMEOUT. The request may or may not have been done, so the master reads back
       before it repeats a write with side effects (RESET, EVENTS, MDIO_CMD). A late
       acknowledge is ignored, because the slave reloads its seen flop from the
       synchronized acknowledge at each new request.
   * - CS_N raised before the request edge (clock 6 of a read, 14 of a write)
     - No request, nothing done.
   * - CS_N raised at or after the request edge
     - The request is carried out. Its status and data are lost. The next transaction
       starts clean.
   * - MDIO_CMD written while MDIO_STATUS[31] is set
     - ST_RANGE, and the waiting or running command goes on.
   * - MDIO_CMD written while a link poll runs, or an operation that a core reset cut
     - ST_OK. MDIO_STATUS[31] is set at once and the command starts when that operation
       ends, so it waits at most 33.3 µs. MDIO_STATUS[15:0] keeps the last host read's
       data, never a poll's or a cut read's.
   * - A core reset while a host command runs or is held behind a poll
     - The command's result is lost. A command already on the wire runs to its end, so
       a write reaches the PHY whole and as written. A held command never starts. After
       the reset MDIO_CMD reads 0 and MDIO_STATUS reads 0, busy and data alike, in either
       case, so the host cannot tell whether a write was done and writes it again.
   * - A host command and a due poll waiting for the bus together
     - The host command goes first. A poll waits for at most one host command, because
       a due poll starts in the cycle the host's operation ends, before MDIO_STATUS[31]
       falls and a further command can be accepted.
   * - A host read of register 1 at a polled port's PHY address
     - The value read sets that port's link as a poll's read would.
   * - LINK_SOURCE or TOOL_PHY written while an MDIO operation runs
     - The operation completes on the wire. If it is a read of register 1, its value sets
       no link, and a new round of polls starts after it.
   * - RESET[16] written while a clear runs
     - No effect, the running clear completes.
   * - A STATUS or RESET read just after a RESET write
     - The next request reaches the core at least 20 core cycles after the write, when
       STATUS[24 + l] and RESET[16] already show the reset. Inside the core,
       STATUS[24 + l] reads 1 from the third cycle after the write executes, and
       RESET[16] reads 0 in that one cycle, between the request pulse and the table's
       busy flag.
   * - RESET written while some of its fields are held
     - Every field takes the written value in the same cycle, so a write that clears the
       table or sets another reset releases any lane or port reset whose bit it writes
       as 0. With bit 31 set, the core reset follows and returns every field to 0.
   * - WINDOW written while frames are probed
     - Each probe uses the window of the core cycle in which the table takes it from
       its lane, old or new, even when it is compared later. From the pins the order
       against a probe in flight is free.
   * - LANE_MASK or MAX_FRAME written while a frame arrives
     - The frame uses the values read at its START.
   * - LANE_EGRESS written while frames wait
     - A frame uses the map read when its result returned.
   * - RESET[l] and LANE_ENABLE[l] on one lane
     - The lane is held while either holds it (RESET[l] = 1 or LANE_ENABLE[l] = 0) and
       returns to service only when neither does. The tap's MAC stays held while the
       lane is held or the tap clock is not good, whichever ends last.
   * - A lane soft reset released before the lane has emptied
     - The reset runs to its end: the lane drains, clears its buffer and frame list, and
       then returns to service, so writing 1 and then 0 gives a full lane reset.
       STATUS[24 + l] reads 1 until the lane is back.
   * - Lane soft reset while the lane receives, probes or bursts
     - The open frame and every frame without its result count CNT_RESET_DROP, and a
       forwarded frame counts CNT_LANE_RESET on each port that had not taken or refused
       it. Bursts already granted finish, so no queue sees a cut frame. Results of
       earlier probes are discarded. Frames that start on the tap during the hold are
       not received and count CNT_HELD_DROP.
   * - Transmit reset while a frame is sent
     - The frame ends with TX_ER and its remaining words are discarded. Frames waiting
       whole in the transmit FIFO are discarded with it, and each lost frame counts
       CNT_TX_CUT once, within about 0.5 µs. A frame whose last byte left before the
       reset reached the transmit clock counts CNT_TX_FRAMES instead. The queue keeps
       admitting frames while it has room.
   * - Table clear while probes are in flight
     - Probes accepted before the request complete and are counted, and their entries
       are then erased. No probe is accepted until the clear ends.
   * - A tap clock lost mid-frame
     - The partial frame counts CNT_PARTIAL when ``clk_ok`` falls, however few of its
       bytes had arrived, and the loss CNT_CLOCK_LOSS. If the clock returns, the frame
       counts nothing more. The exception is a clock whose last edge took the frame's
       first RX_DV sample: nothing counts while it is stopped, and the frame counts
       CNT_HELD_DROP if it returns (jolof-dedup specification, Mark margin at a clock
       stop). A clock that already runs off rate and then stops before a frame's first
       word reaches the crossing FIFO leaves that frame uncounted while it stays
       stopped. Frames that start before the clock is good again count CNT_HELD_DROP.
       EVENTS[i] is set. No other lane or the table is affected.
   * - A lane soft reset and a tap clock loss cutting one frame
     - The frame counts once, as CNT_PARTIAL when the clock loss reaches the lane first
       or in the same cycle, and as CNT_RESET_DROP when the lane reset does. Which comes
       first is free from the pins. CNT_CLOCK_LOSS counts the loss either way.
