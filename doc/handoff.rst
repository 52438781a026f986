frl_bridge hand-off note
========================

frl_bridge is the SDI-to-HDMI 2.1 fixed-rate-link bridge of the 8K
monitoring converter, one flat block in ASAP7. It takes four 12G-SDI links
(4 x 92 bits, sdi_clk at 148.5 or 148.35 MHz) on its west edge, aligns them
by line number in four 256x128 reassembly macros, rebuilds each 8K line pair
as 4:2:0 quads, and sends them as 18-bit characters with RS(255,251) parity
on four FRL lanes (4 x 36 bits, frl_clk at 277.78 MHz) on its east edge. The
core runs at 1.0625 GHz. A 50 MHz register ring on the north edge configures
it and loads its packets into two 64x256 staging macros. The die is
246.24 x 123.12 um with 43,126 placed cells, 897 of them spare cells for
metal-only fixes, and six macros.

This is release 1.3, commit 031b670: release 1.2's layout (commit a7ced5d)
with a metal-only fix of two register-ring defects. A guarded register
write while the core end is in reset is now refused and flags CMD_DROPPED
instead of being lost, and UNDERFLOW is set again after a clear while an
underflow goes on (``interface.rst``, Registers and Commands). Every figure
below comes from release run r30, a ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout, which gave SIGNOFF PASS for release 1.2's layout and
for the fix, with every one of the project's own checks passing on both.
The fix adds, removes, moves and resizes no cell, and changes the masks
**M1, V1, M2, V2 and M3** alone; V3 to M9 are those of release 1.2, which
the sign-off command's frozen check confirmed. Timing, power, drop, hold
buffers and clock trees are release 1.2's.

Views
-----

``make status-fix`` writes release 1.3's views into
``build/eco/status_fix/handoff/``, and ``make handoff`` release 1.2's into
``build/handoff/``. The GDS, netlist, SPEF, Liberty and SDC files of the two
differ. The LEF, the pin files and the spare list are the same, which
``make status-fix-abstract-check`` shows, so a chip floorplan made for
release 1.2 takes release 1.3 unchanged. ``integration.rst`` describes each
view and what the chip must provide.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - frl_bridge.gds
     - layout
   * - frl_bridge.lef
     - abstract
   * - frl_bridge_ss.lib, frl_bridge_tt.lib, frl_bridge_ff.lib
     - timing models, one per corner
   * - frl_bridge.v
     - routed netlist with the clock trees and the 16 scan chains
   * - frl_bridge.spef
     - parasitics, one extraction for all three corners
   * - frl_bridge_func.sdc, frl_bridge_shift.sdc
     - constraints of the two modes, standing alone on the netlist
   * - pins_west.txt, pins_east.txt, pins_north.txt, pins_south.txt
     - pin orders, equal to the written lists in ``pins/``
   * - frl_bridge_spares.txt
     - spare cells as placed, equal to the list in ``spares/``

``make handoff-check`` and ``make status-fix-handoff-check`` read the
views in a fresh timer session for each mode and corner. On both layouts
they read within 6.0 ps of sign-off's setup slack and 0.9 ps of its hold
slack.

Spare cells
-----------

39 groups of 23 LVT spare cells (84.7 um2, 1.23% of the standard-cell area)
lie at the places in frl_bridge_spares.txt, with every register within
30 um of a group. Release 1.3 uses three cells of group g22:
spare_g22_nand2_0 and spare_g22_inv_2 in the command guard, and the high
tie spare_g22_tiehi_1, which still ties its row's spares and now also holds
one input of the former underflow edge detector
(``eco/status_fix/spares_used.txt``).

.. list-table::
   :header-rows: 1

   * - Groups
     - Cells left unused after release 1.3
   * - g22
     - 20 of 23: 2 SDFHx1, 2 BUFx2, 3 INVx1, NAND2xp5, 2 NOR2xp33,
       AOI21xp5, OAI21xp5, AOI22xp5, OAI22xp5, XOR2xp5, XNOR2xp5, AO22x1,
       and three ties (both of the lower row and the upper low tie)
   * - the other 38
     - 23 of 23 each

Every unused spare has its inputs tied and its output open. A later fix can
use them by changing the wiring layers alone. To ask for one, send the
netlist edit as ``integration.rst`` (Spare cells and metal-only fixes)
describes.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Area
     - Share of standard-cell area
     - Limit
   * - 3,554
     - 298.2 um2 of 6,899.6 um2
     - 4.32%
     - under 8%

The count is of the cells that hold repair inserted (``make hold-share``).

Latency
-------

Both figures are measured on the routed netlist and printed by the tests
(``make latency-routed``). The netlist runs with zero-delay cell models, so
these are cycle counts; its timing is sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - reassembly-buffer read to lane FIFO write of the group's last
       character
     - at most 10 core_clk cycles
     - 9 core_clk cycles in every group (``FIGURE read_to_lane_cycles 9``)
   * - SDI-to-FRL delay over five consecutive line pairs
     - constant within +-4 frl_clk cycles (spread at most 8)
     - 11.99 to 12.82 frl_clk cycles over line pairs 102 to 111 at full line
       timing, spread 0.83 cycles in every window of five
       (``FIGURE sdi_to_frl_spread_frl_cycles 0.83``)

The delay of a line pair runs from the sdi_clk edge at which the last of the
four links delivers the line's first word to the frl_clk edge that launches
its line-start marker.
