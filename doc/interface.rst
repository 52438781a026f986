frl_bridge interface
====================

This page gives what you see at the ports and registers of frl_bridge, in
enough detail to verify the block from it. The formats of words, quads and
characters are defined in ``plan.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - sdi_rx0_data .. sdi_rx3_data
     - in
     - 92
     - sdi_clk
     - west
     - ``{line[11:0], pixel3, pixel2, pixel1, pixel0}``, pixel ``{C, Y}``
   * - sdi_rx0_valid .. sdi_rx3_valid
     - in
     - 1
     - sdi_clk
     - west
     - word is an active-video word
   * - frl_tx0_data .. frl_tx3_data
     - out
     - 36
     - frl_clk
     - east
     - two characters per cycle, the first in bits [17:0]
   * - ring_rx_data, ring_rx_valid
     - in
     - 8, 1
     - ring_clk
     - north
     - ring input
   * - ring_tx_data, ring_tx_valid
     - out
     - 8, 1
     - ring_clk
     - north
     - ring output
   * - core_clk, sdi_clk, frl_clk, ring_clk
     - in
     - 1
     -
     - south, west, east, north
     - clocks
   * - core_rst_n, sdi_rst_n, frl_rst_n, ring_rst_n
     - in
     - 1
     - asynchronous
     - beside their clock
     - active-low resets
   * - test_mode
     - in
     - 1
     - static
     - south
     - bypasses the reset synchronizers; 0 in operation
   * - scan_en
     - in
     - 1
     - test_clk
     - south
     - selects the scan path; 0 in operation
   * - scan_in[15:0], scan_out[15:0]
     - in, out
     - 16
     - test_clk
     - south
     - scan chains

Port timing in functional mode counts from the mean clock arrival at the port
registers: SDI inputs 3.0 ns (max) and 0 ns (min) before sdi_clk, FRL outputs
1.45 ns and 0 ns after frl_clk, ring inputs and outputs 10 ns and 0 ns.

Pin order
---------

Every signal pin is an 84 x 24 nm shape that touches the die edge, on M4 on
the west and east edges and on M5 on the north and south edges. Positions are
pin centres in um from the lower-left corner of the 246.24 x 123.12 um die,
y on the west and east edges and x on the north and south edges. The groups
are listed north to south and west to east, and within a group the pins
follow the listed order at a pitch of 0.096 um. ``pins/west.txt``,
``pins/east.txt``, ``pins/north.txt`` and ``pins/south.txt`` give the
position of each pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports in order
     - Layer
     - Pitch (um)
     - First (um)
     - Last (um)
   * - west
     - sdi_rx0_valid, sdi_rx0_data[0] to [91]
     - M4
     - 0.096
     - 110.508
     - 101.676
   * - west
     - sdi_rx1_valid, sdi_rx1_data[0] to [91]
     - M4
     - 0.096
     - 80.796
     - 71.964
   * - west
     - sdi_rst_n, sdi_clk
     - M4
     - 0.096
     - 61.644
     - 61.548
   * - west
     - sdi_rx2_valid, sdi_rx2_data[0] to [91]
     - M4
     - 0.096
     - 51.132
     - 42.300
   * - west
     - sdi_rx3_valid, sdi_rx3_data[0] to [91]
     - M4
     - 0.096
     - 21.420
     - 12.588
   * - east
     - frl_tx0_data[0] to [35]
     - M4
     - 0.096
     - 107.772
     - 104.412
   * - east
     - frl_tx1_data[0] to [35]
     - M4
     - 0.096
     - 78.060
     - 74.700
   * - east
     - frl_rst_n, frl_clk
     - M4
     - 0.096
     - 61.644
     - 61.548
   * - east
     - frl_tx2_data[0] to [35]
     - M4
     - 0.096
     - 48.396
     - 45.036
   * - east
     - frl_tx3_data[0] to [35]
     - M4
     - 0.096
     - 18.684
     - 15.324
   * - north
     - ring_rx_valid, ring_rx_data[0] to [7]
     - M5
     - 0.096
     - 150.972
     - 151.740
   * - north
     - ring_clk, ring_rst_n
     - M5
     - 0.096
     - 152.220
     - 152.316
   * - north
     - ring_tx_valid, ring_tx_data[0] to [7]
     - M5
     - 0.096
     - 152.796
     - 153.564
   * - south
     - scan_in[0] to [15], test_mode, scan_en
     - M5
     - 0.096
     - 150.108
     - 151.740
   * - south
     - core_clk, core_rst_n
     - M5
     - 0.096
     - 152.220
     - 152.316
   * - south
     - scan_out[0] to [15]
     - M5
     - 0.096
     - 152.796
     - 154.236

SDI ingress
-----------

A word is taken on each sdi_clk edge at which its valid is high, unless
sdi_clk or core_clk logic is in reset (the word is then dropped). Valid is high
for the LINE_WORDS active words of a line and low in blanking. The line
number must be equal on every word of a line and differ from the line before.
The four links carry the same line numbers. Their skew may be up to 160 words
in either direction, and must stay under one line period (words of a line
plus blanking). A larger skew makes a leading link look like a lost line.

FRL egress
----------

Each lane port carries two 18-bit characters per frl_clk cycle, bits [17:0]
first. The character stream of each lane is a sequence of 255-character
Reed-Solomon blocks, starting at block position 0 after each flush (reset of
any side, or LINK_EN rising). An all-zero 36-bit word is idle and is not part
of the stream. The four lanes always carry the same character time in the same
cycle.

The video of a line pair follows its marker (line start, or frame start for
the first line pair of a frame) as 960 groups of four video characters
(LINE_WORDS groups), quads in column order. Packets of a frame follow its frame
start marker in the single character times between groups. A sink receives
characters in this order:

#. frame start marker for line pair n,
#. the groups of line pair n, with gap, packet and parity characters between
   groups,
#. a line start marker for line pair n+1, and so on.

Register ring
-------------

A frame is four bytes on consecutive ring_clk cycles with valid high, preceded
and followed by at least one cycle with valid low.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - node address. This node answers to 0x05 (parameter RING_NODE_ID)
   * - 1
     - command: bit 7 acknowledge (0 in a request), bits [1:0] operation
       (01 write, 10 read), bits [6:2] 0
   * - 2
     - register address
   * - 3
     - write data, or any value in a read request

Every byte leaves on ring_tx_data and ring_tx_valid five ring_clk cycles after
ring_rx sampled it, valid included. A frame is taken by this node when it is
exactly four bytes long, byte 0 equals the node address, bit 7 of byte 1 is 0
and the operation is 01 or 10. It then leaves with bit 7 of byte 1 set, and a
read leaves with byte 3 replaced by the register's value. A write takes effect
when the frame is taken. A frame addressed to this node that is not taken sets
MALFORMED and passes unchanged. Frames for other nodes and frames with the
acknowledge bit set pass unchanged.

After ring_rst_n is released, ring_rx is ignored (and not forwarded) until
ring_rx_valid has been low in one cycle. While the ring node is in reset
ring_tx_valid is 0.

Registers
---------

Every register is 8 bits. Unused bits read 0. A read of an unlisted address
returns 0 and a write to one is acknowledged and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0xB1
     - block identification
   * - 0x01
     - CTRL
     - RW
     - 0x00
     - [0] LINK_EN
   * - 0x02
     - THRESHOLD
     - RW
     - 0x14
     - [4:0] lane level at which no character starts (18 to 31 supported)
   * - 0x03
     - PKT_COUNT
     - RW
     - 0x00
     - [6:0] packet slots sent each frame; values above 64 act as 64
   * - 0x04
     - LINE_WORDS_LO
     - RW
     - 0xC0
     - [7:0] of the words per link in a line (960 after reset)
   * - 0x05
     - LINE_WORDS_HI
     - RW
     - 0x03
     - [1:0] bits [9:8] of the same
   * - 0x06
     - SLOT_INDEX
     - RW
     - 0x00
     - [5:0] slot for the next slot write
   * - 0x07
     - CMD
     - WO
     - 
     - 0x01 slot write, 0x02 commit; other values are ignored; reads 0
   * - 0x08
     - STATUS
     - R/W1C
     - 0x00
     - [3:0] OVERFLOW per link, [4] LINE_ERROR, [5] UNDERFLOW,
       [6] WRITE_REFUSED, [7] LANE_OVERFLOW
   * - 0x09
     - STATE
     - RO
     - 0x00
     - [0] COMMIT_PENDING, [1] ACTIVE_BANK, [2] PKT_VALID, [3] VIDEO_ACTIVE,
       [4] CMD_BUSY
   * - 0x0A
     - RING_STATUS
     - R/W1C
     - 0x00
     - [0] MALFORMED, [1] CMD_DROPPED
   * - 0x20 .. 0x3F
     - SLOT_DATA0 .. 31
     - RW
     - 0x00
     - byte i of the slot for the next slot write, bits [8i+7:8i]

Configuration (CTRL, THRESHOLD, PKT_COUNT, LINE_WORDS) reaches the core within
16 ring_clk cycles of the write. LINE_WORDS applies from the next line pair
released. STATUS and STATE bits [3:0] are copies of core state and follow it
within 16 ring_clk cycles. The STATUS bits are sticky: set by the event, cleared
when you write 1 to them (the clear is a command, see below).

Commands
~~~~~~~~

A write to CMD or a write of any 1 to STATUS starts a command. CMD_BUSY is 1
from that write until the core has taken the command. While CMD_BUSY is 1, a
write to CMD, STATUS, SLOT_INDEX or SLOT_DATA is ignored and sets CMD_DROPPED.

- Slot write: SLOT_DATA0 to 31 are written to slot SLOT_INDEX of the shadow
  bank, unless a commit is pending, in which case the write is refused and
  sets WRITE_REFUSED.
- Commit: the shadow bank becomes active at the next frame start, or at once
  when VIDEO_ACTIVE is 0. COMMIT_PENDING is 1 from the command until the
  copy of the new active bank into the shadow has ended. A commit while one is
  pending has no effect. ACTIVE_BANK shows which macro is active (0 for
  u_stage0) and PKT_VALID that packets are sent.
- Status clear: the STATUS bits written as 1 are cleared.

VIDEO_ACTIVE is 1 while a line pair has been released in the last 65,536
core_clk cycles.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - reassembly buffer port
     - raster read and deskew write in one cycle
     - the read is served, the write waits one cycle
   * - active staging bank
     - packet read and copy read in one cycle
     - the packet read is served, the copy waits
   * - shadow staging bank
     - slot write and copy write
     - cannot meet: slot writes are refused while a commit is pending, and the
       copy runs only then
   * - ring command channel
     - a command while another is in flight
     - the second is ignored and sets CMD_DROPPED
   * - register file
     - a ring write and a status update from the core in one cycle
     - both take effect. A status clear clears only the bits that were set
       when the core took the clear, so an event in the same core cycle stays
       set
   * - commit and frame start
     - a commit in the core cycle of a frame start
     - the swap waits for the next frame start
   * - ring command channel and ring reset
     - ring_rst_n asserted while a command crosses to core_clk
     - either outcome: the command is carried out once or not at all, as
       the reset and the request meet in the synchronizer. It is never
       carried out twice, and the ring side drops its request

Resets
------

Each reset port is asynchronous and active low and must be held low for its
minimum length with every clock running: sdi_rst_n 21 ns, core_rst_n 60 ns,
frl_rst_n 11 ns, ring_rst_n 60 ns. What each one clears and flushes is listed
in ``plan.rst``. A reset may be asserted at any time, alone or with others.
The first access after the release is accepted: a valid SDI word in the first
sdi_clk cycle after the synchronized release is taken, and a ring frame that
starts after ring_rx_valid has been low is served.
