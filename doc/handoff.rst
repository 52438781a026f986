frl_bridge hand-off note
========================

frl_bridge is the SDI-to-HDMI 2.1 fixed-rate-link bridge of the 8K
monitoring converter, one flat block in ASAP7. It takes four 12G-SDI links
(4 x 92 bits, sdi_clk at 148.5 or 148.35 MHz) on its west edge, aligns them
by line number in four 256x128 reassembly macros, rebuilds each 8K line pair
as 4:2:0 quads, and sends them as 18-bit characters with RS(255,251) parity
on four FRL lanes (4 x 36 bits, frl_clk at 277.78 MHz) on its east edge. A
50 MHz register ring on the north edge configures it and loads its packets
into two 64x256 staging macros. The die is 246.24 x 123.12 um with six
macros.

Release 1.5.1 holds three versions of the same function, for the same place
in the chip floorplan. Each is release 1.3's RTL with the deskew fix
(``plan.rst``, Deskew), synthesized and laid out anew:

- **The 1.0625 GHz block** (``frl_bridge``), core_clk at 1.0625 GHz, with
  the status fix of release 1.3 and the deskew fix.
- **The 1.33 GHz grade** (``frl_bridge_fast``), core_clk at 1.3333 GHz,
  for a chip whose system PLL runs faster.
- **The power-recovery revision** (``frl_bridge_lp``), core_clk at
  1.0625 GHz with clock gates on the six macros and on 20 core_clk register
  banks.

Release 1.5.1 is commit a0654ef. Each version signed off with SIGNOFF PASS
in run r51, and every one of the project's own checks passed with no open
item. Release run r52, a ``make signoff`` with ``--release`` from a clean
checkout, rebuilt all three layouts byte for byte and signed them off again
with the same result. The figures below are those of the sign-off runs of
r51, with the project's own checks of those runs.

Three versions side by side
---------------------------

The three take release 1.3's place unchanged at the chip's floorplan and
supply. Their timing, power and layout inside the outline are their own.

.. list-table:: Equal in all three
   :header-rows: 1

   * - Item
     - Value
     - Checked by
   * - die and core
     - 246.24 x 123.12 um, core 241.92 x 118.80 um
     - sign-off frozen (outline)
   * - signal pins and pin order
     - 576 pins at the positions of ``pins/``
     - sign-off frozen (ports, pins, pin order), ``grade-abstract-check``
   * - LEF
     - the same abstract, MACRO frl_bridge
     - ``grade-abstract-check``
   * - supply pins and bumps
     - M9 straps, 2 um wide at a 25 um pitch; the same bump points
     - ``grade-abstract-check``, ``power-sources-check``
   * - macros
     - six, at the same places and orientations
     - the floorplan script, sign-off placement
   * - function
     - release 1.3's RTL with the deskew fix, and with clock gates added in
       the revision; each netlist is proved equal to its own RTL
     - sign-off rtl and equiv, the bench (at 750 ps for the grade), the
       revision's gate proofs
   * - clocks other than core_clk, port budgets, ring, scan ports
     - the same in all three
     - sign-off sdc and slack

.. list-table:: What differs (r51)
   :header-rows: 1

   * - Item
     - 1.0625 GHz block
     - 1.33 GHz grade
     - Revision
   * - core_clk period, setup uncertainty
     - 941.176 ps, 28.3 ps
     - 750 ps, 22.5 ps
     - as the block
   * - setup slack at SS
     - +191.3 ps
     - +75.3 ps
     - +178.6 ps
   * - hold slack, worst (FF)
     - +7.1 ps (FF, func and shift)
     - +6.8 ps (FF, func and shift)
     - +4.3 ps func, +8.5 ps shift
   * - power at the workload (estimate)
     - 49.5 mW
     - 56.6 mW
     - 29.0 mW
   * - clock power at the workload
     - 3.79 mW
     - 4.70 mW
     - 2.07 mW
   * - static drop (estimate)
     - VDD 1.69%, VSS 1.64%
     - VDD 1.63%, VSS 1.39%
     - VDD 1.39%, VSS 1.36%
   * - M8 straps inside the block
     - at a 25 um pitch
     - four VDD and four VSS straps more, halfway between
     - as the block
   * - clock gates (all LVT)
     - two, on the packer and the staging registers (ICGx1)
     - as the block
     - 28: the block's two, 20 register banks (ICGx1) and the six macro
       clocks (ICGx4)
   * - placed cells, of them spares
     - 44,376, 897 (39 groups)
     - 43,271, 897 (39 groups of its own)
     - 43,726, 897 (39 groups of its own)
   * - standard-cell area
     - 6,956.1 um2
     - 6,945.7 um2
     - 6,928.1 um2
   * - hold buffers
     - 5.35% of cell area
     - 5.01% of cell area
     - 4.08% of cell area
   * - core_clk skew and insertion at SS
     - 41.4 and 288.0 ps
     - 47.7 and 292.7 ps
     - 52.9 and 306.1 ps
   * - shift clock window at FF
     - 51 ps
     - 54 ps
     - 63 ps
   * - Liberty, netlist, SPEF, SDC, GDS, spare list
     - the block's
     - the grade's own
     - the revision's own

The grade's M8 straps lie inside the block and under its M9 pins, so the
chip sees no change in the abstract. A chip that holds the four clock ports
within 48 ps in shift serves all three (``integration.rst``, Shift clock).
The revision's gates open with the core reset and with scan_en, so in shift
it clocks every register and all six macros as the block does. With every
gate open, its worst case for the chip's supply is estimated at 51.7 mW
(``integration.rst``, The power-recovery revision).

Views
-----

``make handoff`` writes the block's views into ``build/handoff/``,
``make fast`` the grade's into ``build/fast/handoff/`` and ``make lp`` the
revision's into ``build/lp/handoff/``. The block's files are named after
the block and the others after their version. All three describe the one
cell frl_bridge, so a chip takes any set without renaming an instance.
``integration.rst`` describes each view and what the chip must provide.

.. list-table::
   :header-rows: 1

   * - 1.0625 GHz block
     - 1.33 GHz grade
     - Revision
     - View
   * - frl_bridge.gds
     - frl_bridge_fast.gds
     - frl_bridge_lp.gds
     - layout
   * - frl_bridge.lef
     - frl_bridge_fast.lef
     - frl_bridge_lp.lef
     - abstract, the same in all three
   * - frl_bridge_ss.lib, _tt.lib, _ff.lib
     - frl_bridge_fast_ss.lib, _tt.lib, _ff.lib
     - frl_bridge_lp_ss.lib, _tt.lib, _ff.lib
     - timing models, one per corner, each written in a session of its own
   * - frl_bridge.v
     - frl_bridge_fast.v
     - frl_bridge_lp.v
     - routed netlist with the clock trees and the 16 scan chains
   * - frl_bridge.spef
     - frl_bridge_fast.spef
     - frl_bridge_lp.spef
     - parasitics, one extraction for all three corners
   * - frl_bridge_func.sdc, _shift.sdc
     - frl_bridge_fast_func.sdc, _shift.sdc
     - frl_bridge_lp_func.sdc, _shift.sdc
     - constraints of the two modes, standing alone on the netlist
   * - pins_west.txt, pins_east.txt, pins_north.txt, pins_south.txt
     - the same four files
     - the same four files
     - pin orders, equal to the written lists in ``pins/``
   * - frl_bridge_spares.txt
     - frl_bridge_fast_spares.txt
     - frl_bridge_lp_spares.txt
     - spare cells as placed, equal to ``spares/spares.txt``,
       ``spares/fast/spares.txt`` and ``spares/lp/spares.txt``

``make handoff-check``, ``make GRADE=fast handoff-check`` and ``make
GRADE=lp handoff-check`` read each set in a fresh timer session for each
mode and corner. The block's views read within 6.1 ps setup, 0.2 ps hold of
sign-off's setup and hold slack, the grade's within 6.0 ps setup, 0.3 ps
hold, and the revision's within 6.4 ps and 1.1 ps (r51).

Spare cells
-----------

Each version has its own 39 groups of 23 LVT spare cells (84.7 um2, about
1.2% of the standard-cell area), derived from its own placement by the same
generator, all unused. Every register of each version lies within 30 um of
a group. A later fix can use them by changing the wiring layers alone. To
ask for one, send the netlist edit as ``integration.rst`` (Spare cells and
metal-only fixes) describes. A fix starts from the released final DEF,
whose hash is in ``eco/deskew_fix/`` (``main.sha256``, ``fast.sha256``,
``lp.sha256``, checked by ``make grade-final-check``).

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Version
     - Hold buffers
     - Area
     - Share of standard-cell area
     - Limit
   * - 1.0625 GHz block
     - 4,422
     - 372.4 um2 of 6,956.1 um2
     - 5.35%
     - under 8%
   * - 1.33 GHz grade
     - 4,196
     - 348.1 um2 of 6,945.7 um2
     - 5.01%
     - under 8%
   * - revision
     - 3,227
     - 283.0 um2 of 6,928.1 um2
     - 4.08%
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
     - 1.0625 GHz block
     - 1.33 GHz grade
     - Revision
   * - reassembly-buffer read to lane FIFO write of the group's last
       character
     - at most 10 core_clk cycles
     - 9 core_clk cycles (8.47 ns) in every group
     - 9 core_clk cycles (6.75 ns) in every group
     - 9 core_clk cycles (8.47 ns) in every group
   * - SDI-to-FRL delay over five consecutive line pairs
     - constant within +-4 frl_clk cycles (spread at most 8)
     - 11.99 to 12.82 frl_clk cycles over line pairs 102 to 111, spread
       0.83 cycles in every window of five
     - 12.04 to 12.99 frl_clk cycles over line pairs 102 to 111, spread
       0.78 cycles in every window of five
     - 11.99 to 12.82 frl_clk cycles over line pairs 102 to 111, spread
       at most 0.83 cycles in a window of five

The delay of a line pair runs from the sdi_clk edge at which the last of the
four links delivers the line's first word to the frl_clk edge that launches
its line-start marker.
