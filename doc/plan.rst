frl_bridge specification
========================

frl_bridge turns four 12G-SDI links into one HDMI 2.1 fixed-rate link. The
quad SDI receiver to the west delivers an 8K picture as four 4K sub-images in
two-sample interleave. The block aligns the links by line number, rebuilds each
8K line pair, averages the chroma of the pair to 4:2:0, and sends the result as
18-bit characters with Reed-Solomon parity on four lanes to the HDMI transmit
PHY to the east. A register ring on the north edge configures the block and
loads the packets (InfoFrames) that it sends once a frame.

The block is one flat level, ``frl_bridge``, in ASAP7 with a 1.0625 GHz core
clock, about 50,000 placed instances and six SRAM macros. Port and register
details are in ``interface.rst``; this document explains how the block works
and derives its sizes and budgets.

Clocks and domains
------------------

The four functional clocks are mutually asynchronous.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period in the SDC
     - Registers
   * - core_clk
     - 1.0625 GHz
     - 941.176 ps
     - ingress FIFO read sides, deskew, reassembly buffers, raster, packer,
       staging, lane FIFO write side, core ends of the ring channels
   * - sdi_clk
     - 148.5 or 148.35 MHz
     - 6734 ps
     - SDI port registers, ingress FIFO write sides
   * - frl_clk
     - 277.78 MHz
     - 3600 ps
     - lane FIFO read side, egress registers
   * - ring_clk
     - 50 MHz
     - 20000 ps
     - ring node, register file, ring ends of the ring channels
   * - test_clk
     - 100 MHz, shift only
     - 10000 ps
     - every register, driven into all four clock ports

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Each
crossing between functional clocks is bounded by the period of the faster
clock (941 ps for every crossing that touches core_clk) and is excluded from
hold.

The design has two sign-off modes. In ``func`` mode scan_en and test_mode are
0. In ``shift`` mode both are 1 and test_clk clocks every register. The layout
flow repairs with the functional constraints and scan_en and test_mode left
free, so that it also repairs the scan paths behind the clock gates.

Data path
---------

Ingress
~~~~~~~

Each link delivers one 92-bit word per sdi_clk cycle in which its valid is
high: ``{line[11:0], pixel3, pixel2, pixel1, pixel0}``, each pixel
``{C[9:0], Y[9:0]}``. Valid is high for the 960 active words of each 4K line
and low in blanking. A sub-image line carries 3840 pixels, so 1,100 word times
at 148.5 MHz make one line, of which 140 are blanking.

The port registers sample data and valid on every sdi_clk edge. A valid word is
written into the link's ingress FIFO (8 words of 92 bits, Gray pointers, flop
storage), which core_clk empties at up to one word per cycle. The line number
travels with the pixels.

Two-sample interleave
~~~~~~~~~~~~~~~~~~~~~

The 8K picture (7680 x 4320) is split into column pairs of two adjacent
samples. Sub-image line n of links 0 and 1 comes from 8K line 2n, and of links
2 and 3 from line 2n+1. Links 0 and 2 carry the even column pairs (columns 4p
and 4p+1), links 1 and 3 the odd ones (columns 4p+2 and 4p+3). Within a pair
the first sample carries Cb and the second Cr, both sited at the first sample.

Word k of a link therefore holds two column pairs:

.. list-table::
   :header-rows: 1

   * - Word k, pixel
     - Link 0 (line 2n)
     - Link 1 (line 2n)
     - Link 2 (line 2n+1)
     - Link 3 (line 2n+1)
   * - pixel0, pixel1
     - columns 8k, 8k+1
     - 8k+2, 8k+3
     - 8k, 8k+1
     - 8k+2, 8k+3
   * - pixel2, pixel3
     - 8k+4, 8k+5
     - 8k+6, 8k+7
     - 8k+4, 8k+5
     - 8k+6, 8k+7

Reading word k from all four links gives the 16 pixels of columns 8k to 8k+7
on both lines of the pair.

Deskew
~~~~~~

Deskew writes each link's words into that link's reassembly buffer, a 256-word
circular buffer in one fakeram_256x128 macro (u_rb0 to u_rb3). Pixels occupy
bits [79:0] of a buffer word, in the order of the SDI word, and bits [127:80]
are written as 0. The line number is not stored.

Line starts are found from the line number. A word starts a line when its line
number differs from that of the previous valid word of the same link. After a
reset, a flush or the link enable, the first word only sets the reference, so
a line start counts only once two line numbers seen since then differ. Words
before the first counted line start are discarded.

Each link has a line-start table of four entries, each holding the line number
and the buffer address of the line's first word. A line start that finds all
four entries in use is dropped as an overflow. OVERFLOW[n] is then set, and
the link discards words until its next line start. The raster sends one line
pair at a time. A line pair n is released when the oldest entry of all four
tables is valid and carries line number n. If the oldest entries are all valid
but differ, each link whose table holds a second entry drops its oldest one.
This discards a line that a link lost or numbered wrongly and sets
LINE_ERROR. A released line pair is read for exactly LINE_WORDS words per
link (960 after reset). If a link reaches the address of its next line start
before LINE_WORDS words, the line was short. The line pair then ends early and
LINE_ERROR is set.

A buffer overflows when a write would make 257 words in use, counted from the
link's own read pointer. The read pointer is the raster's current address while
a line pair is read, else the address of the oldest table entry, else the
write address. The overflowing word is dropped, OVERFLOW[n] is set, the newest
table entry is removed if it is not released yet, and the link discards words
until its next line start. The judgement uses each buffer's own read pointer,
never the slowest link, because the read side lags the slowest link by the
pacing backlog.

A full buffer is a line error instead of an overflow in two cases, because
another link's line can no longer be matched:

- A line pair is read, one buffer is full, and another link has written no
  word at the raster's address. That link stopped more than 256 words behind
  a full one, far beyond the tolerated skew, so its line was cut short or
  flushed. The line pair ends at once, as a short line does.
- No line pair is read, and a buffer is full counted from its oldest table
  entry. That line has not begun on every link within 256 words, so it was
  lost or misnumbered on another link, or counted only by a link that was
  still in the line before when the link enable or a reset's release reached
  it. The link drops the entry.

In both cases LINE_ERROR is set, the word that filled the buffer is written
over the slot that the line pair or entry frees, and OVERFLOW[n] is not set.
A faulty line therefore costs only its own line pair, and the next line pair
that every link delivers whole is sent. A buffer that fills while the raster
can still read it overflows as above, at a skew beyond the tolerated one or
with THRESHOLD at 0 or 1, where the stream stops.

The macros are single-port. A read of all four buffers takes one cycle and
happens at most once every four cycles, so a pending write waits at most one
cycle. Reads never wait.

Raster
~~~~~~

The raster reads word k of all four buffers in the same cycle, registers the
read data beside the macros, and forms four 2x2 quads, one for each column
pair, in column order. A quad holds four luma samples and one Cb and one Cr,
each the rounded mean of the two lines: ``(a + b + 1) >> 1``.

.. list-table:: Quad layout (60 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Source for quad 0 of a read (quads 1 to 3 alike)
   * - [9:0]
     - Y00
     - link 0 pixel0 Y (line 2n, column 8k)
   * - [19:10]
     - Y01
     - link 0 pixel1 Y (line 2n, column 8k+1)
   * - [29:20]
     - Y10
     - link 2 pixel0 Y (line 2n+1, column 8k)
   * - [39:30]
     - Y11
     - link 2 pixel1 Y (line 2n+1, column 8k+1)
   * - [49:40]
     - Cb
     - mean of link 0 pixel0 C and link 2 pixel0 C
   * - [59:50]
     - Cr
     - mean of link 0 pixel1 C and link 2 pixel1 C

Quad 1 takes pixel0 and pixel1 of links 1 and 3, quad 2 pixel2 and pixel3 of
links 0 and 2, and quad 3 pixel2 and pixel3 of links 1 and 3. A line pair is
960 reads, 3840 quads.

Note that HDMI sends 4:2:0 one line at a time, but line 2n+1 cannot wait in
1,024 pixels of buffer while the 7,680 pixels of line 2n are sent. The block
therefore sends each line pair as quads in column order, and the sink must
accept that order (see ``integration.rst``).

Characters and lanes
~~~~~~~~~~~~~~~~~~~~

Every character time the packer sends one 18-bit character on each of the four
lanes. A character is a 2-bit type in bits [17:16] and a 16-bit payload in
bits [15:0], which is scrambled. The same kind of character goes on all four
lanes in one character time. A control character carries the same payload on
all four lanes before scrambling.

.. list-table::
   :header-rows: 1

   * - Type
     - Kind
     - Payload before scrambling
   * - 01
     - video or parity
     - a quad's 16 bits for the lane, or two parity symbols
   * - 10
     - packet
     - 16 bits of the packet being sent
   * - 11
     - control
     - gap 0x0000, line start ``{4'h1, line[11:0]}``, frame start
       ``{4'h2, line[11:0]}``
   * - 00
     - idle
     - never sent in a block; an idle lane word is 36 bits of 0

A video character time carries one quad: lane l takes bits [16l+15:16l] of
``{4'b0, quad}``. A packet of 256 bits takes four character times: in packet
character i, lane l takes bits [64i+16l+15:64i+16l] of the slot.

Characters are grouped per lane into Reed-Solomon blocks of 255 character
times: 251 payload characters (positions 0 to 250) and four parity characters
(251 to 254). Each lane runs two interleaved RS(255,251) codewords over
GF(2^8), primitive polynomial x^8+x^4+x^3+x^2+1 (0x11D), generator
x^4+15x^3+54x^2+120x+64. Codeword A takes payload bits [7:0] and codeword B
bits [15:8] of every payload character, before scrambling. The encoder is
systematic. With feedback ``f = d ^ r3`` for each data symbol d, the remainder
updates as ``r3 = r2 ^ 15f``, ``r2 = r1 ^ 54f``, ``r1 = r0 ^ 120f``,
``r0 = 64f``. Parity character j (position 251+j) carries ``{B.r3, A.r3}`` and
the remainder then shifts one place (``r3 = r2``, ``r2 = r1``, ``r1 = r0``,
``r0 = 0``).

The scrambler is an additive 16-bit sequence per lane. Its state S is
``16'hFFFF``, ``16'hEEEE``, ``16'hDDDD`` or ``16'hCCCC`` for lanes 0 to 3 at
position 0 of every block. The character at a position is sent as
``{type, payload ^ S}``, and S then advances by 16 steps of
``S = {S[14:0], S[15] ^ S[4] ^ S[3] ^ S[2]}``. Parity and control characters
are scrambled too.

Slot schedule and pacing
~~~~~~~~~~~~~~~~~~~~~~~~

The packer decides once per core cycle, at the head of its pipeline, whether a
character time starts and of which kind. The lane level is the number of
characters issued into the lane FIFO minus the FIFO read pointer as
synchronized into core_clk, so it counts the characters in flight in the
pipeline as well. It is held in a register and compared with the THRESHOLD
register.

Inside a data group the three characters after the first need no decision.
Otherwise, in priority order:

#. At a level of THRESHOLD or more, no character.
#. At positions 251 to 254, a parity character.
#. If a line start or frame start marker is owed, the marker.
#. At positions 0 to 247 with the next read's data ready in all four buffers:
   a data group if the level is 28 or less (room for four characters), else
   no character.
#. A packet character if one is ready, else a gap character.

A data group is four consecutive character times, quads 0 to 3 of one buffer
read. Groups start only at positions 0 to 247, so parity and single characters
never split one. With video continuously ready a block holds 62 groups and
three single characters (251 = 62 x 4 + 3).

After a line pair is released, its marker (frame start for the first line pair
of a frame, else line start) is sent before its first group. A frame starts
with the first line pair released after a reset, a flush or the link enable,
and with every line pair whose number is not greater than that of the line
pair before it.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Every stage after the decision has a fixed depth, and the buffers are read
only for an admitted group, so each datum reaches the lane FIFO a fixed number
of cycles after its buffer read.

.. list-table::
   :header-rows: 1

   * - Core cycle
     - Stage
   * - -1
     - pacing decision, registered
   * - 0
     - buffer read (address and enable sampled by the macros at the end of
       the cycle)
   * - 1
     - read data registered beside the macros, de-interleaved by wiring
   * - 2
     - chroma mean, four quads registered
   * - 3
     - quad-to-character mapping (quads 0 to 3 in cycles 3 to 6)
   * - 4
     - slot merge (video, packet, control, parity)
   * - 5
     - RS update and parity insertion, scrambling and type
   * - 6
     - lane FIFO write of quad 0 (quad 3 in cycle 9)

The latency from the clock edge at which the macros sample a group read to the
edge at which the lane FIFO stores that group's fourth character is 9 core
cycles, against the requirement of 10.

The RS remainder update is a loop that pipelining cannot remove. It is one
constant multiply by each generator coefficient and an XOR per symbol per
cycle, about six gate levels, well inside 941 ps.

Pixels per cycle
~~~~~~~~~~~~~~~~

PIXELS_PER_CYCLE, the top-level sizing parameter, is 4, one quad per cycle.
The requirements accept 3 to 6, but the quad mapping fixes the value:

* A character time carries one 2x2 quad on the four lanes (60 of 64 bits), and
  its chroma belongs to all four pixels. A cycle of 3 pixels would end inside
  a quad and split one Cb or Cr over two character times.
* One read of the four buffers gives 16 pixels, exactly four quads. At 3, 5
  or 6 pixels a cycle a group would end inside a buffer word, and reads could
  no longer be whole groups admitted by one pacing decision, which is what
  keeps the read-to-lane latency constant.
* At 5 or 6 pixels a cycle the packer would write more than one character
  per lane in some cycles. The lane FIFOs take one character a cycle, and the
  RS remainder would need two symbols per codeword per cycle, two multiplies
  in series on the loop that pipelining cannot remove.

The RTL therefore stops elaboration for any value other than 4.

Lane FIFO and egress
~~~~~~~~~~~~~~~~~~~~

The four lanes share one asynchronous FIFO control: one write pointer, one
read pointer, one flush and one set of synchronizers, with four 18-bit
storage arrays of 32 characters. The lanes therefore always present the same
character time, whatever the synchronizers resolve. The packer writes one
character per lane per core cycle. frl_egress reads two characters per lane in
each frl_clk cycle and registers them on the lane ports, the first character in
bits [17:0]. The write pointer counts characters and the read pointer counts
pairs, both in Gray code.

Egress starts reading once two characters are available after a flush. If
fewer than two are available after that, it sends idle words (36 bits of 0)
and sets UNDERFLOW in each cycle that it sends one. Before the first read it
sends idle words without a flag.

Throughput
~~~~~~~~~~

The raster carries four links of four pixels at 148.5 MHz, 2,376 Mpixel/s of
active and blanking positions. The core moves one quad (four pixels) per
cycle, 4,250 Mpixel/s. The link bounds the rate during active video. Each lane
drains 555.6 M characters a second (two per frl_clk cycle), of which at most
248 of 255 carry video, so the link carries 540.3 M quads, 2,161 Mpixel/s, or
135.1 M reads a second against 148.5 M words a second per link. During the
6.465 us of an active line the read side falls behind the slowest link by
960 x (1 - 135.1 / 148.5) = 87 words (348 pixels). It catches up in 0.65 us of
the 0.943 us blanking, so the link carries video for 96% of each line.

Buffer split and skew
~~~~~~~~~~~~~~~~~~~~~

A buffer holds 256 words. The leading link's buffer is fullest at the end of
that link's own active line. A link that leads the slowest one by S words has
then written its whole line, while the raster has read about 0.91 x (960 - S)
words of the pair, so the buffer holds about 87 + 0.91 x S words. The words
still in the ingress path are not in the buffer. The tolerated skew between the
earliest and the latest link is 160 words (640 pixels) in either direction,
with a peak of 234 words in use. The reference model puts the largest skew
without overflow at 184 words. A skew of 200 words overflows the leading
link's buffer in every line.

SDI-to-FRL delay
~~~~~~~~~~~~~~~~

A line pair is released as soon as the last link has begun it, because the
backlog of the line pair before has drained in blanking. Its marker then
waits behind the characters in the lane FIFO, about THRESHOLD characters, and
its first group follows. The delay from the first word of the latest link to
the marker on the lane ports therefore varies only with the block position and
the FIFO level, a few characters from line to line. The requirement allows
plus or minus 4 frl_clk cycles (8 characters) over five consecutive lines.
This holds at a fixed THRESHOLD. A change of THRESHOLD moves the delay with
the FIFO level, by about 8 frl_clk cycles between 31 and 18. No start margin
is needed, so all 1,024 pixels minus the backlog serve skew.

THRESHOLD
~~~~~~~~~

The level overstates the FIFO content by the characters in flight (up to 7)
and by the read pointer's synchronization delay (about one frl_clk cycle and
two core cycles, 4 characters). Egress needs 2 characters plus what arrives in
the write pointer's two-stage synchronization (4 characters). THRESHOLD must
therefore be 18 or more to avoid underflow. The reference model, which does
not take both worst cases at once, finds 11 enough. The room check for a
group binds only at 30 and 31. The reset value is 20.

Staging and packets
-------------------

The staging macros u_stage0 and u_stage1 (fakeram7_64x256 behind sram_64x256)
form a double buffer of 64 packet slots of 256 bits. One bank is active and
read by the packet reader, the other is the shadow, which the ring writes
whole slots into. No macro ever has two users in one cycle.

A commit marks the shadow to become active. The banks swap at the next frame
start, or within one cycle if no video has arrived for 65,536 core cycles.
After the swap the new active bank is copied into the new shadow slot by slot,
in cycles when the packet reader does not read it, so that slots that are not
rewritten keep their contents. The commit stays pending until the copy ends,
about 70 cycles. While a commit is pending, slot writes are refused and set
WRITE_REFUSED, and a second commit is ignored.

At every frame start the packet reader sends slots 0 to PKT_COUNT - 1 of the
active bank, in order, in single character times. Slots that a frame has not
yet read when PKT_VALID rises, or when the banks swap without a frame start
because no video has arrived, are read from the new active bank in the same
frame. A packet in progress at a frame start is finished first. After a core
reset no packet is sent until the first commit, because the banks' contents are
no longer known to match.

Register ring
-------------

The ring carries frames of exactly four bytes on consecutive ring_clk cycles
with ring_rx_valid high: node address, command, register address, data. Every
byte leaves on ring_tx five ring_clk cycles after it arrived. A frame that
this node takes accesses the register file and leaves with the acknowledge
bit set, a read with its data byte replaced by the register's value. Every
other frame passes unchanged. A frame addressed to this node that is not
taken, an acknowledged one included, sets MALFORMED. The formats, and the rule
by which a frame is taken, are in ``interface.rst`` (Register ring).

Configuration reaches core_clk over a handshake loop that sends the whole
configuration again each round, so that the core's copy follows the register
file within 16 ring_clk cycles, also after a reset of either side. Commands
(slot write, commit, clearing status bits) cross on a second handshake, one at
a time, and status returns on a third loop like the first.

Resets
------

Each domain has an asynchronous active-low reset port and a synchronizer that
releases it on two edges of the domain's clock. The end of a reset is that
synchronized release. test_mode bypasses the synchronizers so that the ports
control the resets in test.

Every crossing is flushed on both sides when either side is reset. Each side
sees the other's reset through a two-stage synchronizer. A reset must
therefore last long enough for every domain that it flushes to see it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Flushes
     - Minimum length
   * - sdi_rst_n
     - port registers
     - the four ingress FIFOs. Deskew abandons each link's unreleased line and
       waits for two differing line numbers. A line pair being read ends with
       LINE_ERROR where a flushed link stopped (Deskew), and the first line
       pair whose line start every link counts after the release (Deskew) is
       sent with a frame start
     - 21 ns (3 sdi_clk cycles)
   * - core_rst_n
     - deskew, raster, packer, staging control (bank 0 active, no packets
       until a commit), core ends of the ring channels
     - ingress FIFOs, lane FIFO, ring channels. The ring resends the
       configuration. A command in flight is dropped, never repeated
     - 60 ns (3 ring_clk cycles)
   * - frl_rst_n
     - egress
     - lane FIFO. The packer restarts its stream at block position 0 and the
       line pair being sent is abandoned
     - 11 ns (3 frl_clk cycles)
   * - ring_rst_n
     - ring node and register file (link disabled)
     - ring channels. The core takes the reset configuration within
       16 ring_clk cycles after the release
     - 60 ns (3 ring_clk cycles)

No port accepts a transfer while the logic behind it is in reset or flushed.
SDI words are dropped while sdi_clk or core_clk logic is in reset. The ring
node ignores ring_rx until ring_rx_valid has been low for one cycle after its
release, so a frame cut by the release is never taken for a new one. The lane
ports send idle words while the egress or the lane FIFO is in reset.

Clearing LINK_EN acts like a core reset of the stream: the packer clock stops,
the lane FIFO is flushed, deskew discards its input, and the next enable
starts a new stream at block position 0.

Size
----

Synthesis gives 36,309 cells for the flat netlist that the layout flow uses
(10,328 registers, 5,447 um2 of standard cells). The count by unit comes from
a second synthesis that keeps the units apart (``make synth-units``). It finds
37,713 cells, 4% more than the flat netlist, because no logic is shared or
simplified across unit boundaries.

.. list-table:: Cells by unit (units kept apart)
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Registers
     - Plan estimate
   * - sdi_ingress
     - 4
     - 11,692
     - 3,464
     - 6,000
   * - deskew
     - 1
     - 5,099
     - 1,271
     - 2,500
   * - raster
     - 1
     - 1,803
     - 562
     - 3,000
   * - packer and staging
     - 1
     - 6,620
     - 1,496
     - 9,000
   * - lane_fifo and frl_egress
     - 1
     - 8,954
     - 2,496
     - 5,000
   * - ring node, control and synchronizers
     - 1
     - 3,500
     - 1,039
     - 3,000
   * - top (macros, port buffers, ties)
     - 1
     - 45
     - 0
     -
   * - total
     -
     - 37,713
     - 10,328
     - 28,500

The ingress FIFOs and the lane FIFOs hold their words in flops, so they are
larger than estimated. The packer is smaller, because the character mapping
is wiring and each RS encoder is a few XOR trees. The repair, clock tree, hold
and scan stages add the rest of the placed instances, about 6,000 in run r10
(42,307 placed cells) where the plan allowed 15,000. Of these, 3,733 are
hold buffers. Release 1.1 (run r16) has 42,899 placed cells, of which 897
are spare cells and 3,429 hold buffers, and release 1.2 (run r26) 43,126,
of which 3,554 are hold buffers and 38 the core_clk trunk's cells.

The requirements' figure of about 50,000 placed instances assumed a larger
unit estimate and more repair. At PIXELS_PER_CYCLE = 4, the only value that
the quad mapping takes, the corrected planned size is about 43,000 placed
instances plus the six macros. No logic is added to reach the earlier figure.

Floorplan
---------

The outline is a 2:1 rectangle with its long axis west to east, so that data
crosses it once. At the starting utilization of 52% (standard cells and macros
over the core) the core is about 250 x 125 um. The runs table records the
outline from the first synthesis.

.. list-table::
   :header-rows: 1

   * - Band (x, um)
     - Contents
   * - 0 to 35
     - SDI pins (link 0 north to link 3 south), sdi_clk, port registers, the
       ingress FIFOs and capture registers of links 0 and 2
   * - 35 to 145
     - reassembly stack, upright and centred: u_rb0 (MY, pins east),
       channel A (20 um), u_rb2 (R0, pins west), u_rb1 (MY, pins east) back to
       back with it, channel B (20 um), u_rb3 (R0, pins west). The ingress
       FIFOs of links 1 and 3 lie in the rows north and south of the stack
       (see below)
   * - 145 to 170
     - raster merge and packer head, ring pins north, core_clk and scan pins
       south
   * - 170 to 205
     - u_stage0 flush north and u_stage1 flush south (R0, pins west), the
       character mapping, RS and encoders between them
   * - 205 to 250
     - lane FIFO, egress, frl_clk, FRL pins (lane 0 north to lane 3 south)

The macros stay upright. Their pins are small squares on M4 along one long
edge under a blockage of M1 to M4, so a rotated macro would leave its pins
without access. Channel A holds the write and read registers of links 0 and 2
and half of the raster, channel B those of links 1 and 3. Signals route on M1
to M7. The power grid has M1 and M2 followpins, M5 and M6 straps, and a mesh
on M8 and M9 with the supply pins on M9.

Ingress placement
~~~~~~~~~~~~~~~~~

No region holds the ingress units, and the FIFOs of links 1 and 3 are not in
the band from 0 to 35. Each link is a chain from its SDI pins through the port
registers, the FIFO storage and its read multiplexer to the capture and write
registers of deskew (``capture_*`` and ``pending_*``), which end at the pins
of the link's reassembly buffer. The placer puts the port registers beside the
SDI pins and the write registers beside the buffer pins. Between them the FIFO
is tied to the west by the 92 port register outputs, each of which fans out to
the eight storage words, and to the east by the 92 read multiplexer outputs.
Moving it along the chain shortens the wires on one side about as much as it
lengthens those on the other, so wire length holds it at neither end.

The pins of u_rb0 and u_rb2 face channel A, 17 to 37 um east of the band, and
the FIFOs of links 0 and 2 stay in the band with their capture registers at
its east edge. The pins of u_rb1 and u_rb3 face channel B, 70 to 90 um east of
the band and behind the stack. No cell can stand on the macros, so the FIFOs
of links 1 and 3 spread toward channel B along the 17 um of free rows north of
the stack (link 1, to x = 121 um) and south of it (link 3, to x = 88 um).
Density does not cause the spread. In the routed layout the band (2.2 to 36.0
um on this core) holds 1,343 um2 of cells, a third of its area, against the
placer's target density of 0.55. Global placement sets these positions, and
legalization moves 99% of these registers by less than 1 um.

.. list-table:: Register positions in release 1.0 (run r11), x of the cell
   centres in um at the 10th, 50th and 90th percentile
   :header-rows: 1

   * - Link
     - Port registers
     - FIFO storage
     - Capture
     - Write
     - Buffer pins
   * - 0
     - 2.9, 3.7, 7.0
     - 7.6, 16.8, 25.8
     - 29.2, 31.3, 33.0
     - 54.5, 56.5, 57.8
     - 52.5 (u_rb0)
   * - 1
     - 3.3, 4.9, 7.3
     - 46.9, 91.7, 115.9
     - 72.5, 109.4, 112.3
     - 108.8, 109.7, 111.6
     - 106.0 (u_rb1)
   * - 2
     - 3.5, 5.7, 8.9
     - 12.9, 22.5, 31.0
     - 25.6, 31.6, 33.0
     - 59.9, 65.0, 69.6
     - 72.5 (u_rb2)
   * - 3
     - 3.7, 5.8, 9.4
     - 36.6, 58.0, 78.5
     - 61.6, 87.4, 93.6
     - 90.9, 115.7, 117.3
     - 126.0 (u_rb3)

The storage of link 1 lies between y = 92.5 and 117.6 um at the same
percentiles, above the stack (19.5 to 103.5 um), and that of link 3 between
7.4 and 30.1 um.

The spread costs sdi_clk wire but no clock target. The tree is balanced over
all 3,395 sdi_clk sinks, so links 1 and 3 are clocked no later than links 0
and 2. The crossing below counts the nets from the storage and write pointer
registers to the first core_clk registers.

.. list-table:: sdi_clk tree and routed wire in release 1.0 (run r11), with
   its SPEF
   :header-rows: 1

   * - Link
     - Tree span in x (um)
     - Insertion at SS (ps)
     - Insertion at FF (ps)
     - Port to storage (um)
     - Crossing (nets, um)
     - Capture to write (um)
   * - 0
     - 2.9 to 56.2
     - 211 to 215
     - 110 to 116
     - 5,788
     - 1,208, 4,123
     - 2,992
   * - 1
     - 2.9 to 120.8
     - 210 to 217
     - 111 to 116
     - 15,140
     - 1,209, 6,416
     - 2,804
   * - 2
     - 2.9 to 56.2
     - 212 to 216
     - 111 to 116
     - 6,128
     - 1,208, 5,884
     - 3,925
   * - 3
     - 3.0 to 88.2
     - 213 to 217
     - 111 to 115
     - 9,539
     - 1,213, 5,618
     - 6,616
   * - all
     - 2.9 to 162.5
     - 204 to 217
     - 110 to 116
     -
     -
     -

The whole tree reaches x = 162.5 um, because the sdi_rst_n synchronizer (x =
89 to 91 um) and the scan lockup latch into core_clk (x = 162 um) are sdi_clk
sinks too.

A placement region that holds the ingress FIFOs in the band was judged from
these figures, and it is not used:

* It would save about 15,000 um of sdi_clk and crossing wire, which brings
  links 1 and 3 to the figures of links 0 and 2, and it would shrink the
  tree's branches to those links to the 56 um of the others. The insertion
  delay would drop by an estimated 10 to 20 ps at SS, because the three upper
  levels of the tree carry 973 um of wire with 17 ps of wire delay. The tree
  already meets the skew and insertion limits with 67 and 133 ps to spare, so
  no target gains.
* The way from the band to channel B must still be wired once for every bit.
  About 92 core_clk wires per link, from the read multiplexer to the capture
  registers or from these to the write registers, would carry it instead of
  the sdi_clk port wires, an estimated 12,000 to 15,000 um. The block's
  314,050 um of routed wire would hardly change, but the long wires would move
  from paths with about 6,000 ps of setup slack at SS (port to storage) to
  paths with 266 to 390 ps (read pointer to capture, capture to write).
* The band would hold about 2,260 um2 of cells, 56% of its area, beside the
  372 SDI pins. That is above the placer's target of 0.55, while the core as
  a whole averages 34%.
* Hold buffers would hardly change. The crossing is excluded from hold, the
  536 hold buffers on the SDI inputs follow from the port timing, and the
  paths that grow only gain delay.
* A smaller sdi_clk tree would move the shift clock window at the sdi_clk
  port that ``integration.rst`` gives, which would then have to be measured
  again.

``make unit-spread`` prints these positions, the tree and the wire for a
routed DEF and its SPEF (``CHECK_DEF`` and ``CHECK_SPEF``, by default those of
the final layout). Release 1.1 places the ingress units exactly as release
1.0 does, because its spare cells are laid in after global placement and the
stitch. On its layout the port and storage percentiles are those of the
table above, the wire of every stage is within 3%, and the sdi_clk tree reaches its sinks
in 191 to 206 ps at SS and 99 to 108 ps at FF.

Pins
~~~~

The HDMI PHY abuts the east edge and the SDI receiver is designed across the
channel on the west, so every signal pin has a written position that no new
netlist can move. ``scripts/pin_order.tcl`` writes one list an edge into
``pins/``, one pin a line with its layer, its position along the edge and its
centre. The floorplan places each pin at its listed centre and stops on a port
that is missing from the lists. If you change a port or the order, edit the
generator, run ``tclsh scripts/pin_order.tcl write`` and commit the lists with
it. ``make check-floorplan`` fails on lists that differ from the generator.

West and east pins are on M4, north and south pins on M5. Both layers cross
their edges and have 48 nm tracks starting 12 nm from the die origin, above
the M1 to M3 wiring of the cells. A pin takes every second track (96 nm), so
each pin wire has a free track beside it for its via and line-end spacing.
The pin shape is 84 x 24 nm, the least width and area that the router accepts
on both layers, and it touches the die edge.

On the west and east edges the links run from link 0 in the north to link 3
in the south, each centred in its quarter of the core edge. The core is 118.80
um (2,475 tracks) high, so the link centres lie 14.83 um and 44.54 um (309 and
928 tracks) either side of the middle track at 61.548 um. An SDI link is its
valid followed by data bits 0 to 91 (93 pins, 8.83 um), an FRL lane data bits
0 to 35 (36 pins, 3.36 um). The clock takes the middle track, between links 1
and 2 and at least 10 um from either, with its reset on the next slot north.
``interface.rst`` lists the first and last position of every group.

The north and south pins stay inside the band from 145 to 170 (142.47 to
166.67 um on this core). The band centre (154.57 um) falls on a strap of the
M5 grid, so the pins sit in the 4.56 um gap between the strap pairs at 149.94
and 154.50 um, where every pin wire enters the core on its own track. The clock
takes the track nearest the gap centre (152.220 um) and its reset the next slot
east (152.316 um). The inputs end 10 tracks (0.48 um) west of the clock and the
outputs start 10 tracks east of the reset. On the north edge ring_rx lies west
and ring_tx east, and on the south edge scan_in, test_mode and scan_en lie west
and scan_out east. No pin is closer than 12.5 um to a die corner.

Clock, hold and scan
--------------------

Hold dominates this block. The macros' clock pins are hung on the register
tree to arrive ahead of the registers that drive their inputs (Core clock
tree below), inside the 80 ps skew budget, and their 55 ps hold is met with
one or two delay cells per macro input where the advance is not enough. Scan links take about 4% and
the SDI inputs, which have a 0 ps minimum input delay, under 1%. The estimate
of 6 to 7% stays under the 8% hold-buffer budget. Crossings are excluded from
hold in both modes.

Every register but the reset synchronizer stages is a scan flop, in 16 balanced
chains stitched by placement. A chain changes domain only through a lockup
latch and never ends on a synchronizer's first stage. Clock gates gate the
packer and the staging registers, with their test enable on scan_en.

The clock trees are built of buffers alone, because a macro clock pin hung
on an inverted net would see the wrong edge. The layout flow times the scan
ports from the mean clock arrival of their chain's domain, as shift mode
times them from test_clk, with 30 ps more hold margin on the core_clk ports,
whose tree lies after the mean of all four. After detailed routing, an ECO
stage times both modes at SS, TT and FF on extracted wires and repairs what
is left by sizing and buffering with incremental routing, up to 5 ps of
hold at every corner and 35 ps of shift hold at each scan port. The closing
run r10 measured 4.64% of hold buffers, release 1.1 (run r16) 4.19% and
release 1.2 (run r26) 4.32%.

Core clock tree
~~~~~~~~~~~~~~~

core_clk reaches 6,084 registers and the six macro clock pins. The sinks
lie in five clusters along the data flow, and the tree follows them:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Registers
     - Mean x, y (um)
     - Spread x, y (um, s.d.)
   * - deskew and the ingress read sides (both channels, the rows around
       the stack)
     - 1,346
     - 70.0, 84.0
     - 27.3, 29.2
   * - raster (south row under the stack)
     - 562
     - 98.5, 23.3
     - 21.9, 8.2
   * - command, config and status synchronizers, core control (free column)
     - 352
     - 153.7, 64.8
     - 6.8, 28.7
   * - staging, behind its clock gate
     - 541
     - 164.3, 53.6
     - 6.5, 22.2
   * - packer, behind its clock gate
     - 955
     - 174.4, 59.5
     - 27.7, 23.3
   * - lane FIFO write sides (east band)
     - 2,328
     - 224.6, 56.6
     - 10.9, 22.0

The reassembly macros' clock pins sit on their top edges at y 103.6 um
(x 52.5, 72.5, 106.0 and 126.0 um), and the staging macros' on their west
edges at x 167.0 um (y 120.8 and 48.8 um).

The top of the tree is written in ``trunk/core_clk.txt``, which
``scripts/trunk_list.tcl`` (``make trunk``) derives from the scan-stage
layout, as the spare list is derived. The clock stage builds it before the
tree builder runs, fixes its cells and keeps them from repair:

* The root (BUFx16f) stands at the core_clk pin and feeds the hub, the two
  clock gate taps and nothing else.
* The hub (BUFx24) stands in the free column between the reassembly stack
  and the staging macros, at x 146 um and mid-height, and feeds four
  branches (BUFx16f): one in channel A, one in channel B, one in the free
  column and one over the lanes. Each branch stands at the mean of its
  taps, weighted by their registers.
* Ten register taps (BUFx16f), each at the mean of the registers nearest to
  it: three under the channel A branch (the ingress band, the north and the
  south of the channel), two under channel B's, one in the free column and
  four over the lanes. Every ungated register hangs on its nearest tap, so
  it sits below root, hub, branch and tap.
* The clock gates of staging and packer move to the mean of the registers
  they gate and take their clock from a tap of their own (BUFx8) beside
  them, fed from the root. Below a gate the builder places one buffer and
  then the gate's leaves, so a gated register also sits below four cells
  from the root.
* Each macro clock pin has its own BUFx4 at the pin, fed from the branch of
  its channel (the reassembly macros) or from the hub (the staging macros).

The tree builder then builds only the leaves below each tap and gate, from
LVT buffers, with a skew aim of 35 ps that includes its reserve for routing
(its own leaves came out 1 to 10 ps wide). The trunk routes on M5 to M7 at
double width and spacing, over the macros where it must. sdi_clk, frl_clk
and ring_clk are built before the trunk, as release 1.1 built them, and
every tree's buffers stay where the builder put them.

The budget at SS, with the wires estimated from placement as the clock
stage sees them, and the delay buffers that balance it:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Output at SS (ps)
     - Output at FF (ps)
   * - port and root
     - BUFx16f at the pin
     - 82
     - 37
   * - hub
     - BUFx24
     - 138
     - 76
   * - branch
     - BUFx16f
     - 179 to 205
     - 103 to 124
   * - tap, with its delay buffer where one is written
     - BUFx16f; BUFx2, BUFx4 or BUFx8 ahead of the column and lane taps
     - 229 to 263
     - 131 to 160
   * - registers below the taps, means
     - two builder levels, one where the builder finds it enough
     - 286 to 310
     - 167 to 189
   * - clock gates
     - delay buffers, gate tap, clock gate
     - 175 to 192
     - 97 to 105
   * - registers below the gates, means
     - three builder levels
     - 297 to 299
     - 166 to 170
   * - macro clock pins
     - delay buffers where written, BUFx4 at the pin
     - 277 to 288
     - 158 to 175

The register window of about 25 ps and the macro advance set the skew.
Each macro's clock arrives ahead of the registers that drive its inputs,
because a fakeram input needs 55 ps of hold plus the 8 ps of uncertainty
and its input register gives only about 50 ps of clock-to-output and wire
at FF, so every picosecond of advance saves delay cells on some of its
1,100 inputs. An advance grows by about 1.7 times from FF to SS and adds to
the skew there, so it is held to about 15 ps at FF (25 ps at SS), which
keeps the skew at SS under 60 ps with the register window. The reassembly
macros take their buffer straight from their branch, which gives that
advance against the deskew registers of their channel. The staging macros,
whose inputs come from the staging registers behind their gate, take three
BUFx2 ahead of their buffer. The delay buffers ahead of the column and lane
taps keep the packer's inputs from the free column and the raster no
earlier than the packer, so that those paths need little hold padding, and
keep the pacing path from core control into the packer at a small positive
skew, because it is the longest path in the block.

The layout gives 42.6 ps of skew and 288.2 ps of insertion at SS on the
flow's own parasitics, 29.7 and 24.9 ps of skew at TT and FF, and the same
tree on release 1.0's placement comes out within 4 ps of skew and 1 ps of
insertion, with every trunk cell's arrival equal (``make clock-swing``). The
run records ``runs/r18-core-clk-cause.rst`` to ``runs/r26-release.rst``
compare the budget with each layout. The extracted wires of the final
layout are faster than the clock stage's estimate, most on the long trunk
nets, so every level after the root arrives 10 to 31 ps earlier at SS than
the budget above, and the staging registers, behind their gate, become the
latest sinks.

The trunk costs clock power. At the workload the clock trees draw 3.87 mW,
against 3.11 mW in release 1.1, because the ten taps' leaf trees take 183
buffers where release 1.1's one tree took 114, and the trunk itself draws
0.53 mW. The project's aim of at most 10% more was not reached by the
designs tried, the best giving 3.86 mW (``runs/r19-core-clk-trunk.rst``).
Fewer, larger taps would take fewer leaf buffers, at the price of deeper
builder trees whose levels move with the placement.

.. figure:: clock_tree.png

   The core_clk tree over the final layout, drawn by
   ``flow/frl_bridge/clock_picture.py`` (``make clock-picture``): cells light
   grey, one colour a level from the root, the trunk cells joined by lines
   to their loads, the clock gates as black squares and the macro clock
   buffers as magenta diamonds.

Other clock trees
~~~~~~~~~~~~~~~~~

The sdi_clk, frl_clk and ring_clk trees are built by the tree builder in
one call, as in release 1.1, before the core_clk trunk exists. Their
registers run at 148.5, 277.8 and 50 MHz, so their skew matters little for
timing, but release 1.2 must leave each of them no worse than release 1.1
at any corner. With the same cells at the same places, the routed wires
alone moved 8 of their 24 figures by 0.2 to 1.1 ps
(``runs/r23-other-trees.rst``), so the routed layout is balanced by a stage
of its own after the ECO stage (``flow/frl_bridge/balance.tcl``).

The stage reads the wires as the final stage extracts them and times each
tree as ``make clock-tree`` does, without derates. It then changes single
buffers of the tree, and only where that cannot disturb anything else:

* A buffer may take another flavour (LVT, RVT or SLVT), or another size
  that is no wider or has the free sites to grow to the right. The cell
  stays where it stands, and the vias of its input net must land on the new
  input pin, so that the net above keeps its wires. A change whose output
  vias land too needs no routing at all, and its timing is exact.
* RVT, which the repairs do not use, is allowed here, because a leaf that
  drives one to three registers (a lockup latch or a synchronizer away from
  the rest) arrives early by up to 14 ps at SS and may need a slower buffer
  than LVT has.
* No net may leave 60 ps of slew at SS, or the slew it had, whichever is
  larger, which keeps the tree to the slew it was built for.
* No figure of the tree (skew or insertion at SS, TT or FF) may end above
  its value before the stage, and no tree's worst hold may fall below 5 ps
  or below its value before the stage, whichever is lower.

The buffers tried are those above a register within 0.5 ps of the earliest
or latest arrival at some corner. Their changes are ordered on the shifts
read at each buffer's output, one at a time or in pairs, and each is kept
only when the whole tree, read again, is better: skew counts relative to
its starting value at each corner and insertion a little. The stage first
makes the exact changes, keeps that result aside, then tries sizes whose
output net must be routed again (the global router is left out, since it
takes the wires off every net of a changed cell), measures the routed
result, and finishes with flavours alone. The routed result is kept only
where it scores at least as well as the exact one. Each tree has a run of
its own (stages ``5_6_sdi``, ``5_6_frl`` and ``5_6_balance``), so a tree
whose routed result is refused leaves nothing of it for the next.

On release 1.2's layout (run r26) the stage kept 11 changes for sdi_clk and
6 for frl_clk after routing, and 2 exact changes for ring_clk, whose routed
result read up to 0.4 ps worse and was refused
(``runs/r24-leaf-balance.rst``). ``make clock-tree`` then reads:

.. list-table:: Skew and insertion in ps at SS / TT / FF, release 1.1 (run r16) in brackets
   :header-rows: 1

   * - Clock
     - Skew
     - Insertion
   * - sdi_clk
     - 8.2 / 7.0 / 10.8 (15.1 / 8.2 / 11.0)
     - 195.7 / 139.7 / 111.9 (205.9 / 143.8 / 113.4)
   * - frl_clk
     - 1.8 / 1.9 / 2.1 (5.2 / 2.7 / 2.2)
     - 161.2 / 113.8 / 88.2 (172.0 / 119.2 / 90.7)
   * - ring_clk
     - 3.0 / 3.2 / 3.3 (3.1 / 3.2 / 3.4)
     - 170.3 / 122.1 / 95.7 (190.8 / 134.6 / 103.4)

The smallest margins are 0.1 ps at frl_clk FF and below 0.05 ps at
ring_clk TT. The flow repeats exactly at its fixed thread count, so a
rebuild gives these figures, but a change anywhere in the routed layout can
move them by that much.

Spare cells
-----------

Spare cells let a fix found after tape-out change the wiring layers alone.
The fixes that this block is most likely to need set the cell mix:

* a register-map or status-bit change in the ring node or core control,
  which takes a few gates and at most a register or two,
* a pacing or flag term in deskew or the packer, which takes an AND, OR or
  XOR term and sometimes a select between two signals,
* a polarity or enable in a FIFO, which takes an inverter or a gate in one
  net.

One group therefore holds these LVT cells in two adjacent rows, about
4.2 um wide:

.. list-table::
   :header-rows: 1

   * - Cells
     - Serve as
   * - 2 NAND2xp5, 2 NOR2xp33
     - terms of a decode or an enable
   * - AOI21xp5, OAI21xp5, AOI22xp5, OAI22xp5
     - two-level terms in one cell
   * - XOR2xp5, XNOR2xp5
     - polarity and parity
   * - AO22x1
     - two-input mux, with an inverter on the select (ASAP7 has no MUX2)
   * - 4 INVx1, 2 BUFx2
     - polarity, inverter pairs for delay, buffering a longer wire
   * - 2 SDFHx1
     - a new status or control bit, scan flops so that a chain can take them
   * - 2 TIELOx1, 2 TIEHIx1
     - the tie cells of the two rows

Every input is on a tie cell of its own group and row, taking the low and
the high tie in turn, and every output is open. A spare flop has CLK tied
low, so that no clock tree sees it, and its D, SI and SE are tied as well.
Each spare is named ``spare_g<group>_<cell>_<index>``.

The groups stand on a lattice of 9 columns by 5 rows over the core, about
26.9 by 23.8 um, and a lattice point that falls on a macro gets no group.
The ring node, core control and the packer head (pacing level, characters
issued, group and slot registers) each get one more group at the mean
position of their registers, because most fixes touch them. Where a
register still lies more than 28 um (Manhattan) from every group's centre,
a group is added at the farthest register, which places one group in the
ingress band beside the reassembly stack. That gives 39 groups, 897 cells
and 84.7 um2, 1.23% of the standard-cell area of the release layout, and
every register lies within 30 um of a group. The 2 um between 28 and 30 is
the margin for the cells that legalization moves after the spares are laid
in.

``scripts/spare_list.tcl`` (``make spares``) derives these places from the
placed layout before the spares and writes ``spares/spares.txt``, each
group on the site grid in the nearest two free rows. The scan stage lays
the spares in from that list, fixed, after the chains are stitched and
before legalization, so the chains keep the order that they take without
the spares. Repair, the clock tree, hold repair, the ECO stage and fill
then work around them, and repair may not touch the spare gates.
``make spares-check`` regenerates the list and fails on a difference, and
``make check-spares`` holds the final layout to it. With the spares the
starting utilization is 52.24% (51.95% without), inside 52 +- 0.5%.

Release 1.3 uses two spares of group g22, beside the ring node's command
logic, and the group's upper high tie. spare_g22_nand2_0 and spare_g22_inv_2
give the command crossing's idle term ~req & ~flush, and the tie holds the B
input of the XNOR that fed the UNDERFLOW bit the edges of the underflow
level, so that it passes the level itself. ``eco/status_fix/edits.tcl``
makes the change and ``eco/status_fix/spares_used.txt`` lists the spare pins
that it connects. The seven changed nets are routed on M2 and M3 with every
other net held, so only the M1, V1, M2, V2 and M3 masks differ from release
1.2.

.. figure:: eco_status_fix.png

   The status fix (release 1.3, run r29). Left: the block, with the fix's
   region framed. Right: that region, 20 by 13 um, with the spares used in
   magenta, the cells on a changed net in blue, the seven changed nets in
   colour and every other cell in grey (spares left tied in pink). Drawn by
   ``flow/frl_bridge/eco_picture.py`` (``make status-fix-picture`` up to
   commit ebc814c).

Speed grade at 1.33 GHz
-----------------------

A second speed grade, ``frl_bridge_fast``, runs core_clk at 1.3333 GHz
(750 ps, 22.5 ps of setup uncertainty) for a chip whose system PLL runs
faster. It has release 1.3's function and takes release 1.3's place in the
chip floorplan, so its die, core, signal pins, pin order, M9 supply pins,
bump points and macro places are those of release 1.3. Every other target
of this specification holds for it unchanged. The grade is part of
release 1.4 (commit 41129a2, release run r37), beside release 1.3, and its
figures below come from its sign-off run r36, which r37 repeated, unless a
row names another run.

Because the raster sets the pixel rate, the faster clock gives the core
more idle cycles and changes no data rate. Sizes counted in cycles stay as
they are. The latency limit is still 10 core cycles, which is 7.5 ns, the
FIFO depths and the pacing threshold keep their meaning, and the reset
minimum lengths, counted in cycles of the slowest clock, do not change.

Build
~~~~~

The grade is built by the same scripts as release 1.2's layout, with its
settings as variables (``make GRADE=fast``, ``grades/fast/grade.mk``):

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.2 and 1.3
     - 1.33 GHz grade
   * - RTL
     - rtl/, with the status fix as a metal-only change
     - the status fix's patched copy, synthesized whole (with the deskew
       fix's patch as well since release 1.5.1)
   * - constraints
     - ``constraints/``
     - ``constraints/fast/``: core_clk 750 ps and 22.5 ps, then the shared files
   * - die
     - sized from the netlist at 52%
     - 246.24 x 123.12 um as given, within 52 +- 0.5%
   * - trunk and spare lists
     - ``trunk/core_clk.txt``, ``spares/spares.txt``
     - ``trunk/fast/core_clk.txt``, ``spares/fast/spares.txt``
   * - M8 straps
     - 25 um pitch
     - four VDD and four VSS straps more, halfway between
   * - ingress FIFOs
     - placed freely
     - each link's held to its quarter of the west band in global
       placement (``INGRESS_BAND``)
   * - build folder, sign-off
     - ``build/``, ``signoff/frl_bridge.toml``
     - ``build/fast/``, ``signoff/frl_bridge_fast.toml``

The constraints differ only in core_clk's period and uncertainty and in the
bounds that take core_clk's period: the cross-clock ``set_max_delay`` bounds
into and out of core_clk, the func-mode bounds of the scan links into the
core and into egress and of the scan ports, and the core_rst_n bound, all
750 ps. The reset bound stays one period, because the
crossing's reason rests on it. The shift mode and the other clocks are
unchanged. The sign-off configuration holds ports, pins, pin order and
outline frozen against release 1.3's final DEF, and the grade's LEF and pin
files must equal release 1.3's (``make GRADE=fast grade-abstract-check``).

Area in the fixed die
~~~~~~~~~~~~~~~~~~~~~

The core is 241.92 x 118.80 um, 28,740 um2, and the macros take 8,730 um2.
The starting utilization counts the netlist with its scan flops, and must
stay within 52 +- 0.5% with and without the spare cells. The upper bound,
52.5%, allows 6,358 um2 of standard cells with the spares. Release 1.2 used
6,284 um2 (52.24%), which left 75 um2, 1.2% of its cell area. The grade
needs 6,213 um2 of cells and 83 um2 of spares, 52.28%, and leaves 63 um2
(r32). Synthesis at 750 ps with LVT and SLVT gave 0.25% more cell area than
release 1.2's at 941 ps, with 2.7% SLVT.

Timing budget
~~~~~~~~~~~~~

At 750 ps the usable period is 727.5 ps. Scaled from release 1.2's paths,
three groups looked short: the packer's block start to the scramblers
(18.3 ps), the pacing decision (10.6 ps) and the core_rst_n fan-out to the
macro and deskew address inputs (9 to 25 ps, against its one-period bound).
The trial times each planned group at SS with 5% OCV (``make GRADE=fast
path-groups``). All met at placement, because synthesis at 750 ps maps
these cones shallower at the same area: the block start path takes about
640 ps of logic and wire where release 1.2's took about 750.

.. list-table:: Worst slack by group, ps at SS (r32, r33)
   :header-rows: 1

   * - Group
     - Placed, ideal clocks
     - Routed
     - Release 1.2 routed (941 ps)
   * - packer block start to scrambler
     - 95.0
     - 85.7
     - 161.1
   * - pacing decision
     - 115.4
     - 95.3
     - 166.2
   * - core_rst_n fan-out
     - 75.1
     - 107.2
     - 174.5
   * - macro write
     - 104.3
     - 129.3
     - 303.1
   * - macro read
     - 359.5
     - 342.2
     - 534.7
   * - crossings bounded by core_clk's period
     - 349.6
     - 369.6
     - 580.9
   * - scan links between domains
     - 585.5
     - 626.7
     - 815.3
   * - every core_clk path
     - 69.6
     - 78.8
     - 161.1

The core reset fan-out was to be a planned buffer tree from the test-mode
bypass. The final layout shows it unneeded (``make GRADE=fast
reset-fanout``, runs r35 and r36): the port meets its 750 ps
bound through the bypass by 129.9 ps at SS, and in func mode the
synchronizer's path through the tree has +111.3 ps of setup slack at
SS and +48.4 ps of hold slack at FF, against +72.0 and
+8.4 ps for the rest of core_clk. The tree below the bypass mux
has 13 buffers and inverters in at most five levels before the first gate. The fan-out is left to the buffering of synthesis and repair
like every other net, and the bound stays one period. A planned tree would
be needed at a period under about 620 ps, where the bound's slack runs out,
or for a fan-out to more registers. The pacing decision and the parity
feedback stay single-cycle loops, and no RTL was changed.

Hold, clock trees and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade derives its core_clk trunk and spare groups from its own
placement with the generators of release 1.2 (ten register taps, the west
one for the FIFOs' read sides in the band; 39 spare groups of 23 cells),
into lists of its own.

Release 1.2 uses 49.6 mW at the workload. Clock energy scales with the
frequency, above all the six ungated macro clocks (2.69 pJ a cycle each,
17.2 mW at 1.0625 GHz and 21.5 mW at 1.33 GHz), and data power follows the
pixel rate, so the grade was expected at 56 to 58 mW. It uses 56.9 mW
(sign-off power, estimate with the macros' typical-only views). With
release 1.2's grid the static drop on VDD was 2.11%, worst at the east edge,
31 um from the last column of VDD bumps, where the lane FIFOs and egress
draw their current across M6 and M8 to that column. The drop analysis with
one layer's sheet resistance halved gave 1.77% for M8, 1.89% for M6 and
1.95% for M7. No signal uses M8, so the grade adds four VDD and four VSS M8
straps halfway between the others, inside the core, which keeps the M9
supply pins and the bumps.

Placement of the ingress FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 750 ps the placer drew the ingress FIFOs out of the west band into the
rows round the reassembly stack (r33), since their read sides run on
core_clk and their sdi_clk sides let them go. The grade therefore holds
each link's FIFO to its quarter of the band, link 0 in the north, during
global placement. The floorplan script groups each link's registers by
name and the gates between them by connection: a gate joins a link when
all its drivers, or all its loads, belong to that link. About 2,900 cells
a link, 500 um2, go into a strip of 1,006 um2. The place stage releases the
regions before repair and legalization, because legalization keeps every
other cell out of a region, which had left the sdi_clk tree and the port
hold buffers outside the band (sdi_clk skew 151 ps). Regions that held the
registers alone pushed their gates east of u_rb0, and 7,454 nets then had
to cross the 2,744 tracks at the band's edge.

.. list-table:: The band against the r33 placement, final layouts, flow's parasitics (r34)
   :header-rows: 1

   * - Figure
     - r33 placement
     - Band
   * - core_clk skew and insertion at SS
     - 48.7, 289.1 ps
     - 42.5, 290.3 ps
   * - core_clk setup at SS
     - +78.9 ps
     - +72.0 ps
   * - sdi_clk skew and insertion at SS
     - 10.7, 190.3 ps
     - 10.4, 169.3 ps
   * - hold buffers
     - 4,121 (5.00%)
     - 4,089 (4.99%)
   * - placed cells
     - 43,390
     - 43,093
   * - trunk register taps
     - 9, west seed dropped
     - 10

The band meets release 1.2's core_clk skew of 42.6 ps, the grade's aim,
for 6.9 ps of setup slack, and is kept.

Final figures
~~~~~~~~~~~~~

.. list-table:: The grade's figures (r36)
   :header-rows: 1

   * - Target
     - Grade
     - Release 1.3 (r30)
   * - setup at SS
     - +75.5 ps (core_clk, 750 ps)
     - +167.1 ps (941 ps)
   * - hold at SS, TT and FF
     - +6.1 ps (FF, func and shift)
     - +7.2 ps (FF, func), +8.1 ps (FF, shift)
   * - hold buffers
     - 4.99% (4,089 buffers, 346.2 um2)
     - 4.32%
   * - SLVT
     - 0.52%
     - 0.27%
   * - core_clk skew and insertion at SS
     - 42.5 and 290.3 ps
     - 42.6 and 288.2 ps
   * - skew, other domains at SS (sdi, frl, ring)
     - 10.4, 5.3, 3.4 ps
     - 8.2, 1.8, 3.0 ps
   * - shift clock window
     - 48 ps
     - 52 ps
   * - static drop, VDD and VSS
     - 1.66% and 1.62%, estimate
     - 1.74% and 1.49%
   * - power at the workload
     - 56.8 mW, estimate
     - 49.6 mW
   * - clock power at the workload
     - 4.89 mW
     - 3.87 mW
   * - read to lane FIFO write
     - 9 cycles (6.75 ns), RTL and routed
     - 9 cycles (8.47 ns)
   * - SDI-to-FRL delay spread
     - 0.78 frl_clk cycles
     - 0.83
   * - core reset fan-out against its bound at SS
     - +129.9 ps of 750 (r35, r36)
     - +174.5 ps of 941
   * - placed cells
     - 43,093
     - 43,126

.. figure:: ../runs/r36-fast-layout.png

   The grade's final layout (run r36), without its wires: ingress blue in
   the west band, deskew teal, raster green, packer orange, staging violet,
   lane FIFO and egress red, ring node and control brown, hold buffers dark
   grey. Drawn by ``flow/frl_bridge/picture.py`` (``make GRADE=fast
   picture``).

Power recovery (release 1.5)
----------------------------

Release 1.5 is a revision of the 1.0625 GHz block, ``frl_bridge_lp``, that
draws less power with release 1.3's function, speed and outline. It adds
clock gates on the six macros and on the core_clk register banks that
idle most, and is synthesized and laid out anew. Its sign-off configuration
(``signoff/frl_bridge_lp.toml``) includes its own locked limits, which are
those of the 1.0625 GHz block with two goals added: power at the workload of
38.0 mW or less, and clock power of 3.42 mW or less (release 1.1's 3.11 mW
plus 10%). Its die, core, pins, pin order, supply pins, bump points, grid and
macro places are release 1.3's. It is built with ``make GRADE=lp`` from
``grades/lp/grade.mk``, with its own trunk and spare lists
(``trunk/lp/core_clk.txt``, ``spares/lp/spares.txt``).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.3 draws 49.6 mW at the workload (sign-off power at TT, run r38,
an estimate because the macros have typical-only views). The table sorts
the sign-off report by class and clock tree (``scripts/power_table.py``).

.. list-table:: Release 1.3 at the workload (r38)
   :header-rows: 1

   * - Part
     - mW
   * - macros, 3 mW each as this specification counts them
     - 18.00
   * - macro clock pins (2.69 pJ an edge, six clocks)
     - 17.16
   * - macro other pins and leakage
     - 0.80
   * - core_clk trunk
     - 0.53
   * - core_clk leaves, ungated (4,594 sinks, 0.56 uW each)
     - 2.58
   * - core_clk below the packer and staging gates, and the gates
     - 0.47
   * - sdi_clk, frl_clk and ring_clk trees
     - 0.23, 0.04, 0.02
   * - registers
     - 8.03
   * - logic
     - 1.67
   * - leakage of the standard cells
     - 0.06
   * - total (clock trees together: 3.87)
     - 49.59

.. list-table:: Register power by unit (r38)
   :header-rows: 1

   * - Unit
     - Registers
     - mW
     - uW each
   * - lane FIFO (u_lanes)
     - 2,350
     - 2.89
     - 1.23
   * - deskew
     - 1,271
     - 1.68
     - 1.32
   * - packer (behind its gate, open 88% of cycles)
     - 955
     - 1.34
     - 1.40
   * - ingress (sdi_clk and core_clk sides)
     - 3,464
     - 0.77
     - 0.22
   * - raster
     - 562
     - 0.75
     - 1.33
   * - command crossing
     - 542
     - 0.38
     - 0.69
   * - all others (spares and lockup latches included)
     - 1,265
     - 0.22
     -

A core_clk register draws 1.2 to 1.4 uW whatever its data does, and an
ingress register, clocked 7.2 times slower, 0.22 uW, so the register power
is almost all clock pin. The staging registers, behind a gate that opens in
0.1% of cycles, draw 0.003 uW each.

Workload counts
~~~~~~~~~~~~~~~

``make workload-counts`` runs the sign-off workload (``+test=workload
+seed=1``, 117,653 core_clk cycles, 116 of them in reset) on release 1.3's
RTL and counts each macro's enabled cycles and each candidate bank's
loading cycles.

.. list-table:: Enabled and loading cycles at the workload
   :header-rows: 1

   * - Macro or bank
     - Registers
     - Cycles
     - Duty
   * - each reassembly macro (u_rb0 to u_rb3): reads, writes
     -
     - 11,520, 11,520
     - 19.6%
   * - staging macros u_stage0, u_stage1
     -
     - 64, 76
     - 0.06%
   * - deskew capture registers, each link (word_pop)
     - 92
     - 12,480
     - 10.6%
   * - deskew write registers, each link (write_word)
     - 88
     - 11,520
     - 9.8%
   * - raster read data, each link (read_returned)
     - 80
     - 11,520
     - 9.8%
   * - raster quad, each of four (read_loaded)
     - 60
     - 11,520
     - 9.8%
   * - lane storage, each word
     - 72
     - 1,687
     - 1.4%
   * - lane storage, each group of eight words
     - 576
     - 13,496
     - 11.5%
   * - ingress FIFO read pointer, each link (not gated)
     - 8
     - 12,480
     - 10.6%

None of the candidate registers has a synchronous clear. The ingress FIFOs'
read sides stay ungated: their pointers also clear on the SDI side's reset,
and eight registers a link save less than a gate costs.

Gates and prediction
~~~~~~~~~~~~~~~~~~~~

Every candidate saves far more than its gate costs (an ICGx1 draws about
1 uW here and takes 0.26 um2), so all of them are gated:

.. list-table:: The revision's clock gates
   :header-rows: 1

   * - Gate
     - Cell
     - Enable
     - Saving predicted, mW
   * - ``u_rbN.u_clock_gate`` (4)
     - ICGx4
     - the macro's ce
     - 2.30 each
   * - ``u_stageN.u_clock_gate`` (2)
     - ICGx4
     - the macro's ce
     - 2.85 each
   * - ``u_deskew.g_link[N].u_capture_gate`` (4)
     - ICGx1
     - word_pop of the link
     - 0.16 each
   * - ``u_deskew.g_link[N].u_write_gate`` (4)
     - ICGx1
     - write_word of the link
     - 0.15 each
   * - ``u_raster.g_read_data[N].u_clock_gate`` (4)
     - ICGx1
     - read_returned
     - 0.14 each
   * - ``u_raster.g_quad[N].u_clock_gate`` (4)
     - ICGx1
     - read_loaded
     - 0.10 each
   * - ``u_lanes.g_storage_group[N].u_clock_gate`` (4)
     - ICGx1
     - a write accepted into one of the group's eight words
     - 0.92 each

Each saving is the gated registers' power times the share of cycles in
which the gate stays closed, plus their share of the ungated leaves (0.56 uW
a register). The wrapper ORs the core reset into every enable, and SE is
scan_en, so shift opens every gate. The load enables stay in the RTL behind
the gates, because the fixed die leaves 129 um2 below and 75 um2 above the
utilization band, so the cell area grows by the gates alone (synthesis in
r40: 8.6 um2 over release 1.3's patched RTL). The lane storage is gated in
groups of eight words rather than word by word: a word's 72 registers span
all four lanes, each gate needs a leaf tree of its own, and the 28 more
gates would save about 0.4 mW more, which neither aim needs.

The macro gates use ICGx4, because an ICGx1 at a macro clock pin (25 fF)
is 144 ps and 291 ps of slew at SS, against the BUFx4's 67 and 80 ps that it
replaces. The ICGx4 gives 59 and 78 ps, and 31 and 37 ps at FF against 37
and 39 ps (Liberty, 40 ps input slew).

.. list-table:: Prediction before layout (r38)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Predicted
     - Aim
   * - power at the workload
     - 49.59 mW
     - 28.9 mW
     - 38.0 mW or less
   * - clock power
     - 3.87 mW
     - 2.10 mW
     - 3.42 mW or less

Both aims are predicted to be met, with most of the saving in the macro
clock pins (14.9 mW) and the lane storage (3.7 mW).

Clock tree of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro gates take the places of the trunk's macro buffers. A bank gate
stands where a register tap would stand: it hangs from a branch, and a
BUFx16f beside it takes its registers, so that the tree builder builds one
level of leaves below the buffer, as it does below a tap. Below the gate
itself the builder put a root buffer and one or two levels more (82 ps
below the gate against 33 below a tap in run r40), and gate taps of their
own, off the hub or the root, brought the gated registers one level late
(run r39). The trunk generator shapes the revision's tree from its own
scan-stage placement:

- a third west branch (west_c) joins west_a and west_b, and every west
  register tap and bank gate hangs from the west branch whose seed is
  nearest (north of channel A, beside channel B, along the south rows);
- each of the revision's gates, the packer's and staging's included, drives
  a buffer of its own (``gatebuf`` in the trunk list);
- the lane storage's four gates (576 registers each) share a tap off the
  root with one BUFx4 ahead of it, as the packer and staging gates have
  taps of their own;
- a register tap left with fewer than 40 registers takes one BUFx4 more
  ahead of it;
- the staging macros' gates take two delay buffers (release 1.2's macro
  buffers take three), and u_rb2's gate one, because the lead of each macro
  over its input registers is measured at the clock stage and a delay
  buffer moves it by about 20 ps at SS.

The scan chains keep each gate's registers together (``SCAN_GATE_GROUPS``),
because a scan link between two gates' registers shares no clock path below
the trunk and pays the derates of both branches in hold buffers (run r43).

The levels of the final tree (run r47, ``scripts/clock_levels.tcl`` with
the flow's parasitics, one corner a session):

.. list-table:: core_clk levels of the revision, output arrival in ps
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - root
     - 80.5
     - 52.0
     - 36.7
   * - hub
     - 135.6
     - 95.3
     - 73.1
   * - branches (three west, column, east)
     - 174.6 to 192.1
     - 126.6 to 140.9
     - 99.9 to 112.6
   * - packer and staging gates, below their taps off the root
     - 180.9 to 193.5
     - 129.6 to 137.0
     - 100.8 to 105.2
   * - lane storage gates, below their tap off the root
     - 186.7 to 187.9
     - 134.4 to 135.1
     - 105.2 to 105.6
   * - bank gates on the west branches
     - 223.2 to 228.4
     - 163.3 to 167.4
     - 130.2 to 133.9
   * - buffers after the gates
     - 210.7 to 261.1
     - 150.6 to 190.8
     - 117.0 to 152.1
   * - macro clock pins, behind their ICGx4
     - 255.6 to 280.5
     - 182.8 to 204.1
     - 140.6 to 161.5
   * - registers
     - 254.7 to 299.1
     - 186.8 to 220.0
     - 148.7 to 176.2

A bank gate and its buffer take about 60 ps at SS where a register tap
takes 34, so the latest registers are those behind the west branches' gates
(deskew link 0 and 2), and insertion stays 10.9 ps above release 1.2's
288.2 ps at SS. Three attempts on that class are recorded in runs r42, r43
and r47.

The generator sorts the gates on core_clk into kinds and stops unless it
finds release 1.2's set (the packer and staging gates, six macro pins on
buffers) or the revision's (also six macro gates and 20 bank gates).
Release 1.2's and the grade's lists come out as before.

Checks of the revision
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
   * - ``make lp-gate-proof``
     - for each macro gate, that it is open whenever its ce is high and that
       the registers that load read data take only words read in enabled
       cycles; for each kind of bank gate, that no gated register changes
       after a cycle with its enable low (abc pdr, with covers)
   * - ``make lp-gate-proof-negative``
     - each of nine tasks that drops one enabled cycle fails its proof
   * - ``make GRADE=lp gate-count-routed``
     - on the routed netlist at the workload, each gate's edges equal the
       cycles in which its registers must load or clear or the core reset
       is high, taken from the same run on the RTL, and each macro sees an
       edge in every cycle with ce high
   * - ``make GRADE=lp gate-count-held-open``
     - with one gate's enable forced high, the count fails ("never closes")
   * - ``make GRADE=lp gating-checks``
     - setup at SS and hold at FF at every gate's enable
   * - ``make GRADE=lp macro-lead``
     - each macro's clock lead on its input registers at SS and FF
   * - sign-off goals
     - power_mw at most 38.0 and clock_power_mw at most 3.42

Final figures
~~~~~~~~~~~~~

The revision signs off with SIGNOFF PASS in both modes and both power goals
met in run r47, and passes every own check. Its first full pass (r40) met
every limit too, and the closure of runs r42 to r47 brought its tree, hold
repair, macro leads and shift clock window towards release 1.2's figures.

.. list-table:: The revision's figures (r47, first pass r40)
   :header-rows: 1

   * - Target
     - Revision, r47
     - First pass, r40
     - Release 1.3 (r30, r38)
   * - power at the workload
     - 28.98 mW, estimate (28.87 predicted; goal 38.0 or less)
     - 29.12 mW
     - 49.6 mW
   * - clock power at the workload
     - 2.02 mW (2.10 predicted; goal 3.42 or less)
     - 2.13 mW
     - 3.87 mW
   * - setup at SS
     - +212.0 ps
     - +197.7 ps
     - +167.1 ps
   * - hold at SS, TT and FF
     - +5.8 ps (FF, func and shift)
     - +6.9 ps
     - +7.2 ps (FF, func), +8.1 ps (FF, shift)
   * - hold buffers
     - 4.78%
     - 6.66%
     - 4.32%
   * - SLVT
     - 0.20%
     - 0.18%
     - 0.27%
   * - core_clk skew and insertion at SS
     - 44.4 and 299.1 ps
     - 56.5 and 313.2 ps
     - 42.6 and 288.2 ps
   * - macro leads at SS and FF
     - 11.3 to 30.3 and 10.0 to 21.1 ps
     - 7.1 to 41.2 and 4.3 to 26.9 ps
     - 14 to 26 and 11 to 16 ps
   * - clock gating checks, worst of 28
     - +345.2 ps setup at SS, +116.1 ps hold at FF
     - +341.2 and +108.0 ps
     - +343.6 and +142.7 ps (two gates)
   * - shift clock window
     - 77 ps
     - 36 ps
     - 52 ps
   * - static drop, VDD and VSS
     - 1.25% and 1.28%, estimate
     - 1.37% and 1.41%
     - 1.74% and 1.49%
   * - read to lane FIFO write
     - 9 cycles, RTL and routed
     - 9 cycles
     - 9 cycles
   * - SDI-to-FRL delay spread
     - 0.83 frl_clk cycles
     - 0.83
     - 0.83
   * - placed cells
     - 44,168
     - 45,976
     - 43,126

The skew, insertion and hold-buffer share stay within their limits but
above release 1.2's figures, and four macro leads lie outside release 1.2's
range by 1.0 to 5.1 ps. ``design_review.rst`` (rows 46 to 49) gives each
class's cause and the attempts on it.

.. figure:: ../runs/r47-lp-layout.png

   The revision's final layout (run r47), without its wires, coloured as
   the layout above. Drawn by ``flow/frl_bridge/picture.py`` (``make
   GRADE=lp picture``).

Deskew fix (release 1.5.1)
--------------------------

Release 1.5.1 mends deskew as Deskew above states: a line pair that waits
on a link whose line can no longer arrive ends as a short line, and an
oldest table entry that fills its buffer while no pair is read is dropped,
both with LINE_ERROR and no OVERFLOW. The fix is a patch of release 1.3's
RTL (``eco/deskew_fix/rtl.patch``), so it applies to every configuration
built from that RTL, and each is synthesized and laid out anew by the same
scripts:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sources
     - Layout settings
   * - 1.0625 GHz block (``frl_bridge``)
     - rtl/ with the status fix's and the deskew fix's patches
       (``build/src``)
     - release 1.3's die as given, ingress FIFOs held to the west band,
       ``trunk/core_clk.txt`` and ``spares/spares.txt`` derived anew
   * - 1.33 GHz grade (``frl_bridge_fast``)
     - the same sources, at 750 ps
     - as in release 1.4, with the scan input window of the layout
       constraints (``constraints/fast/layout.sdc``) and its lists derived
       anew
   * - revision (``frl_bridge_lp``)
     - rtl/ with the status fix's, the revision's and the deskew fix's
       patches (``build/lp/src``)
     - as in release 1.5, with its lists derived anew

The status fix's metal-only change on release 1.2's layout is no longer
built, because the block now carries that fix in its own synthesis; its
edits and configuration stay in ``eco/status_fix/`` and run at commit
ebc814c. The frozen checks hold the block's ports, pins, pin order and
outline to release 1.1's and the other two to the block's, and the final
DEF hashes are in ``eco/deskew_fix/``. The figures of the three layouts
(run r51) are in the README's targets table and in ``handoff.rst``; the
figures in the sections above are those of each release's own layout.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - setup
     - SS, 0.63 V, 100 C, both modes
   * - hold
     - SS, TT and FF, both modes, 8 ps uncertainty
   * - hold buffers
     - under 8% of standard-cell area
   * - clock skew and insertion
     - within 80 ps and under 350 ps in each domain
   * - SLVT
     - at most 32% of instances
   * - IR drop
     - 2% per rail, 3 mW per macro
   * - read to lane FIFO write
     - at most 10 core cycles (9 by design)
   * - SDI-to-FRL delay
     - constant within plus or minus 4 frl_clk cycles over five lines

Figures that rest on the fakeram's typical-only model are estimates.
