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
for the LINE_WORDS active words of a line and low in blanking. Each line period
must last at least two sdi_clk cycles and at least 1,100/960 sdi_clk cycles per
active word, the ratio of a 4K line at 148.5 MHz. The link carries little more
than that (see ``plan.rst``, Throughput). The line number must be equal on
every word of a line and differ from the line before. The four links carry the
same line numbers. Their skew may be up to 160 words in either direction, and
must stay under one line period (words of a line plus blanking). A larger skew
makes a leading link look like a lost line.

A line that one link loses, numbers wrongly or cuts short sets LINE_ERROR and
costs only its own line pair, and the next line pair that every link delivers
whole is sent. A line pair cut by sdi_rst_n also sets LINE_ERROR. The next line
pair is sent if every link was still in the cut line at the release. A link
that had left the cut line takes a word of the next line as its reference, and
that line is then dropped as described below. OVERFLOW[n] is set only when
link n's buffer fills while the raster could read it: at a skew beyond the 160
words, or with THRESHOLD at 0 or 1. When LINK_EN or a reset's release meets
the links on both sides of a line start, the links that were still in the
line before count one line start more than the others. That line is dropped
with LINE_ERROR, and the next line pair is the first sent.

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
and the operation is 01 or 10. Bits [6:2] of byte 1 are not checked. A frame
with any of them set is taken like one with them at 0. A taken frame leaves
with bit 7 of byte 1 set, and a read leaves with byte 3 replaced by the
register's value. A write takes effect when the frame is taken. A frame
addressed to this node that is not taken sets MALFORMED and passes unchanged.
This includes a frame with the acknowledge bit set, so a frame that this node
has already answered sets MALFORMED if it comes round again. Frames for other
nodes pass unchanged and set nothing.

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
     - 0x00 (core reset)
     - [3:0] OVERFLOW per link, [4] LINE_ERROR, [5] UNDERFLOW,
       [6] WRITE_REFUSED, [7] LANE_OVERFLOW
   * - 0x09
     - STATE
     - RO
     - 0x00 (core reset)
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
16 ring_clk cycles of the write. A value that is overwritten sooner may never
reach the core. To restart the stream, hold LINK_EN at 0 for at least 16
ring_clk cycles. LINE_WORDS applies from the next line pair released. STATUS
and STATE bits [3:0] are copies of core state and follow it within 16 ring_clk
cycles. The STATUS bits are sticky: set by the event, cleared when you write 1
to them (the clear is a command, see below).

UNDERFLOW is set in every frl_clk cycle in which the lanes send an idle word
after the egress's first read since the last flush. A clear while the
underflow goes on is therefore undone at once, and UNDERFLOW reads 1 again in
the next read. This holds from release 1.3. Release 1.2 sets UNDERFLOW only
when an underflow begins, so after such a clear it reads 0 while the lanes
still send idle words.

Because STATUS and STATE bits [3:0] are kept in the core, their reset values
are those of a core reset. They read 0x00 from 16 ring_clk cycles after
core_rst_n is released. While core_rst_n is held low, the ring side keeps the
last copy it took before the reset, so you read the values that the core had
just before it, however long the reset lasts. ring_rst_n alone clears neither
the core's state nor what you read: the copy is refreshed before the first
frame after the release can be answered, so that frame already returns the
core's values.

Commands
~~~~~~~~

A write of 0x01 or 0x02 to CMD, or a write of any 1 to STATUS, starts a
command. CMD_BUSY is 1 from that write until the core has taken the command.
Any other value written to CMD starts no command and leaves CMD_BUSY at 0.
While CMD_BUSY is 1, a write to CMD, STATUS, SLOT_INDEX or SLOT_DATA is ignored
and sets CMD_DROPPED.

From release 1.3, CMD_BUSY is also 1 while the core end cannot take a
command. It rises on the second ring_clk edge after core_rst_n falls and falls
on the second ring_clk edge after the core's synchronized release, which comes
on the second core_clk edge after core_rst_n rises. It therefore reads 0 again
within 3 ring_clk cycles (60 ns) of the release. A write to CMD, STATUS,
SLOT_INDEX or SLOT_DATA in that time, of any value, is acknowledged and
ignored and sets CMD_DROPPED, so SLOT_INDEX and SLOT_DATA keep their values and
no command starts. Writes to CTRL, THRESHOLD, PKT_COUNT, LINE_WORDS and
RING_STATUS still take effect. Release 1.2 reads CMD_BUSY 0 during a core
reset. It acknowledges such a write, takes it into SLOT_INDEX or SLOT_DATA and
loses a command written then without setting CMD_DROPPED.

- Slot write: SLOT_DATA0 to 31 are written to slot SLOT_INDEX of the shadow
  bank, unless a commit is pending, in which case the write is refused and
  sets WRITE_REFUSED.
- Commit: the shadow bank becomes active at the next frame start, or at once
  when VIDEO_ACTIVE is 0. COMMIT_PENDING is 1 from the command until the
  copy of the new active bank into the shadow has ended. A commit while one is
  pending has no effect. ACTIVE_BANK shows which macro is active (0 for
  u_stage0) and PKT_VALID that packets are sent.
- Status clear: the STATUS bits written as 1 are cleared.

CMD_BUSY is read directly, while STATE bits [3:0] are copies of core state.
A read can therefore return CMD_BUSY 0 before COMMIT_PENDING, ACTIVE_BANK or
PKT_VALID show the command. They show its effect within 16 ring_clk cycles
after the read that returned CMD_BUSY 0.

VIDEO_ACTIVE is 1 while a line pair has been released in the last 65,536
core_clk cycles.

Changing LINE_WORDS
~~~~~~~~~~~~~~~~~~~

The configuration crosses to core_clk as one word in every handshake round,
and deskew takes LINE_WORDS when it releases a line pair. Between the writes
of LINE_WORDS_LO and LINE_WORDS_HI the core therefore sees a half-written
value, whichever byte you write first. A line pair released in that time is
read for the half-written value, the new low byte with the old bits [9:8] or
the reverse. If that is more words than the line has, the line pair ends at
the next line start and sets LINE_ERROR, as a short line does.

To change LINE_WORDS with the video running:

#. Write 0 to CTRL.
#. Write LINE_WORDS_LO and LINE_WORDS_HI, in either order.
#. Write 1 to CTRL, at least 16 ring_clk cycles after the write of 0.

No line pair is released while LINK_EN is 0, and the round that brings LINK_EN
back to the core carries both new bytes with it, so every line pair after the
enable is read for the new value. Clearing LINK_EN ends the stream, and the
enable starts a new one with a frame start (see ``plan.rst``, Resets).

At LINE_WORDS 0 each released line pair is sent as its marker alone, with no
groups, and LINE_ERROR is not set.

THRESHOLD below 18
~~~~~~~~~~~~~~~~~~

THRESHOLD values from 18 to 31 keep the lane FIFO from running empty (see
``plan.rst``, THRESHOLD). Lower values are accepted and act as follows.

.. list-table::
   :header-rows: 1

   * - THRESHOLD
     - Effect
   * - 0
     - No character time starts. Once the lane FIFO is empty the lanes send
       idle words and UNDERFLOW is set.
   * - 1
     - A character time starts only at a level of 0. Groups of four can go
       on, slowly, but the first single character (parity, marker, packet or
       gap) leaves one character that the egress cannot read as a pair. The
       stream stops there, at the latest after the group positions of one
       block, and stays stopped while THRESHOLD is 1. The lanes send idle
       words and UNDERFLOW is set.
   * - 2 to 17
     - The stream goes on, but the level no longer covers the characters in
       flight, so the lane FIFO can run empty. The lanes then send idle words
       inside the stream and UNDERFLOW is set. The link can then carry fewer
       characters than the video needs, and the reassembly buffers can
       overflow.

Idle words take no character time, so no character is lost. When you raise
THRESHOLD to 18 or more, the stream goes on where it stopped, without a flush.
If THRESHOLD is 0 or 1 when you set LINK_EN, no character reaches the lanes
and UNDERFLOW stays 0, because the egress sets it only after its first read.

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
   * - ring command channel and core reset
     - core_rst_n asserted while a command crosses to core_clk, or a command
       written while the core end is in reset
     - a command that the core has not taken when the reset starts is lost
       without a flag. A command written later, until CMD_BUSY falls after the
       release, is refused and sets CMD_DROPPED (release 1.3). Release 1.2
       loses it without a flag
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
The first access after the release is accepted. The logic behind a reset port
takes its first sample on the third edge of its clock that sees the port high.
An SDI word sampled on the third sdi_clk edge after sdi_rst_n rises is
therefore taken, and one sampled on the second is dropped. The ring node takes
its first sample of ring_rx_valid on the third ring_clk edge after ring_rst_n
rises, and a ring frame that starts after ring_rx_valid has been low is served.
After core_rst_n a command is taken once CMD_BUSY reads 0, within 3 ring_clk
cycles of the release (release 1.3).
