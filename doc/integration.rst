Integrating frl_bridge
======================

frl_bridge sits between the quad 12G-SDI receiver to the west and the HDMI
transmit PHY to the east, with the chip's register ring passing along its
north edge. This page lists what the chip around the block must provide.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - frl_bridge.gds
   * - abstract
     - frl_bridge.lef
   * - timing model, per corner
     - frl_bridge_CORNER.lib
   * - netlist
     - frl_bridge.v
   * - parasitics, per corner
     - frl_bridge_CORNER.spef
   * - constraints
     - func.sdc, shift.sdc
   * - pin orders
     - pins_west.txt, pins_east.txt

Clocks and resets
-----------------

Drive each clock port from its own source: core_clk from the system PLL,
sdi_clk from the SDI receiver, frl_clk from the HDMI PHY and ring_clk from the
ring. The four are asynchronous to each other, and the block makes no
assumption about their phases.

Each reset port is asynchronous and active low. Hold it low for at least its
minimum length (``interface.rst``) with every clock running. A reset may come
at any time and alone.

Scan
----

The block has 16 scan chains on scan_in and scan_out, and clock gates whose
test enable is scan_en. In shift mode the chip's clock controller drives the
tester clock into all four clock ports, which must then be balanced at the
block's pins to within 20 ps.

Capture cycles must pulse only one clock port at a time, with the other three
held low. With all four pulsed together, a functional crossing can capture a
value that changed in the same cycle, because the four trees have different
insertion delays and crossings carry no hold check. The block's sign-off does
not cover capture, so the test patterns must follow this rule.

Sink requirements
-----------------

The block sends each 8K line pair as 2x2 quads in column order, not one line
at a time as HDMI 4:2:0 normally does. The sink, or the PHY's receiver
partner, must accept that order. This is open at chip level.

A line start or frame start marker precedes every line pair and carries its
line number. After a flush the stream restarts at block position 0, and idle
words (36 bits of 0) carry no characters.

Power
-----

The block's supply pins are on M9. The power grid was designed for bumps at a
50 um pitch over the block, each fed at several points across its pad. The
static drop budget of 2% per rail belongs to the block alone. The chip's own
drop adds to it.
