r18: why the core_clk tree of release 1.1 lost its margin
========================================================

Release 1.1 (run r16) met every clock target, but core_clk came out with
79.1 ps of skew and 330.0 ps of insertion at SS, against 62.3 ps and
291.0 ps in release 1.0 (run r11). This record reads both final trees level
by level and finds where the time went. The figures come from
``scripts/clock_levels.tcl`` on each release's final DEF with the flow's
SPEF, one corner per session, without OCV derates, as ``make clock-tree``
measures. Run it as::

    PLATFORM_DIR=... CHECK_DEF=build/layout/6_final.def CHECK_SPEF=build/layout/6_final.spef \
      CHECK_SDC=constraints/func.sdc CHECK_CORNER=ss openroad -exit scripts/clock_levels.tcl

Release 1.1 tree, level by level
--------------------------------

Positions are cell centres in um, wire is the half perimeter of the net
that the cell drives, and arrivals are at the cell's output.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Position
     - Loads
     - Wire (um)
     - Out SS (ps)
     - Out FF (ps)
   * - 1
     - root BUFx4, at the pin
     - 159.8, 2.3
     - 1
     - 110.8
     - 94.2
     - 41.5
   * - 2
     - BUFx8
     - 123.5, 76.8
     - 5
     - 159.2
     - 156.6
     - 78.1
   * - 3
     - staging clock gate (ICGx1)
     - 160.3, 93.3
     - 1
     - 1.4
     - 187.1
     - 98.4
   * - 3
     - packer clock gate (ICGx1)
     - 160.5, 55.2
     - 1
     - 1.3
     - 191.8
     - 101.7
   * - 3
     - BUFx8, west
     - 64.5, 72.8
     - 6
     - 127.0
     - 213.6
     - 109.4
   * - 3
     - BUFx24, east
     - 185.6, 55.8
     - 6
     - 140.8
     - 213.1
     - 115.3
   * - 3
     - macro buffer of u_stage0 (BUFx4)
     - 123.6, 77.1
     - 1
     - 80.4
     - 219.3
     - 104.1
   * - 4 to 7
     - 9 branch, 4 gated and 139 leaf buffers
     -
     -
     -
     - 217.8 to 326.0
     - 114.6 to 176.1

The sinks, grouped by what clocks them:

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Mean x, y (um)
     - Spread x, y (um, s.d.)
     - SS min / mean / max (ps)
     - FF mean (ps)
   * - staging, behind its gate
     - 541
     - 164.3, 53.6
     - 6.5, 22.2
     - 324.9 / 326.8 / 330.0
     - 177.3
   * - packer, behind its gate
     - 955
     - 174.4, 59.5
     - 27.7, 23.3
     - 307.6 / 311.7 / 314.9
     - 170.9
   * - deskew
     - 1,271
     - 70.1, 83.6
     - 27.4, 29.3
     - 301.3 / 312.0 / 317.3
     - 170.5
   * - lane FIFOs
     - 2,328
     - 224.6, 56.6
     - 10.9, 22.0
     - 299.0 / 306.8 / 309.7
     - 174.3
   * - raster
     - 562
     - 98.5, 23.3
     - 21.9, 8.2
     - 299.2 / 310.1 / 314.9
     - 169.6
   * - command, config and status synchronizers, core control
     - 354
     - 153.7, 63.0
     - 6.0, 24.0
     - 300.5 / 304.5 / 315.8
     - 170.6
   * - ingress read sides and core reset (top level, u_core_rst_sync)
     - 75
     - 66.6, 89.2
     - 24.5, 25.5
     - 299.4 / 313.6 / 316.5
     - 170.8
   * - macros u_rb0, u_rb2 / u_rb1, u_rb3
     - 4
     - pins at y 103.6
     -
     - 270.8, 296.5 / 310.1, 313.7
     - 144.3, 153.8 / 168.4, 172.6
   * - macros u_stage0 / u_stage1
     - 2
     - pins at x 167.0
     -
     - 251.0 / 289.3
     - 134.6 / 156.6

Earliest and latest sinks
-------------------------

The 79.1 ps run from the u_stage0 macro clock pin (251.0 ps) to
``u_staging.packet_data[147]`` (330.0 ps)::

    Earliest sink u_stage0.u_macro/clk (macro u_stage0) at 251.0 ps, ss
      clkbuf_0_core_clk           BUFx4   159.8   2.3  wire 38.2  cell 56.0  at  94.2
      clkbuf_leaf_0_core_clk      BUFx8   123.5  76.8  wire 11.3  cell 51.0  at 156.6
      u_stage0_clock_buffer17053  BUFx4   123.6  77.1  wire  0.5  cell 62.2  at 219.3
      u_stage0.u_macro/clk        sink                 wire 31.6             at 251.0
      3 tree cells: buffers 169.2 ps, clock gates 0.0 ps, wire 81.7 ps

    Latest sink u_staging.packet_data[147] (gated u_staging) at 330.0 ps, ss
      clkbuf_0_core_clk           BUFx4   159.8   2.3  wire 38.2  cell 56.0  at  94.2
      clkbuf_leaf_0_core_clk      BUFx8   123.5  76.8  wire 11.3  cell 51.0  at 156.6
      u_staging.u_clock_gate.u_icg ICGx1  160.3  93.3  wire  9.9  cell 20.6  at 187.1
      clkbuf_0__11354_            BUFx5   161.6  93.3  wire  0.0  cell 30.7  at 217.8
      clkbuf_2_0_0__11354_        BUFx10  163.1  58.2  wire  3.1  cell 35.8  at 256.7
      clkbuf_3_0__f__11354_       BUFx12f 160.4  29.6  wire  3.4  cell 25.4  at 285.6
      clkbuf_leaf_0__11354_       BUFx6f  161.9  18.5  wire  1.7  cell 38.0  at 325.3
      7 tree cells: buffers 236.9 ps, clock gates 20.6 ps, wire 72.5 ps

Of the 330.0 ps, the staging clock gate's own delay is 20.6 ps and wire is
72.5 ps (38.2 ps of it is the port's drive into the root). The two levels
above the gate take 156.6 ps, the gate's four levels below 142.9 ps.

Release 1.0 differs above the gates
-----------------------------------

Release 1.0's latest sink is also a staging register (291.0 ps), through the
same four levels below the gate (144.5 ps, against 142.9 ps). The 39.0 ps
between the releases lie above the gate:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0 (r11)
     - Release 1.1 (r16)
     - Difference at SS
   * - root
     - BUFx10 at 152.9, 2.3, drives 69 um to level 2, out at 79.5 ps
     - BUFx4 at 159.8, 2.3, drives 111 um to level 2, out at 94.2 ps
     - +14.7 ps
   * - level 2
     - BUFx24 at 148.1, 66.6, out at 121.0 ps
     - BUFx8 at 123.5, 76.8 (37 um west of the gates), out at 156.6 ps
     - +20.9 ps
   * - to the staging gate
     - wire 6.2 ps, gate out at 146.5 ps
     - wire 9.9 ps, gate out at 187.1 ps
     - +3.7 ps

The builder then balanced the ungated registers to the late gated branch:
their mean moved from about 266 ps (1.0) to about 309 ps (1.1) at SS, the time added in
slower and smaller top buffers rather than in levels (five cells in both).
It did not do the same for the macros, whose clock pins the clock stage
hangs on the tree by its own search at FF on estimated wires: u_stage0 took a
buffer beside the level 2 cell, 60 um from its pin, and came out 76 ps ahead
of the staging registers that drive it at SS (42.7 ps at FF), where release
1.0's macros were 15 to 41 ps ahead of their input registers at SS.

So 17 ps of the skew came from the top two levels, which the builder sized
and placed differently when legalization had moved a few hundred cells by a
site around the spares, and the rest from the macro search, which chose a
join whose advance at SS it never checked against the new register mean.
Nothing in the clock stage fixed either the top of the tree or the macro
advance.

The same tree on two placements
-------------------------------

The clock stage of release 1.1 was run again on release 1.0's scan-stage
database and on release 1.1's, stopping after the tree, before any repair
(``make clock-swing`` with the release 1.1 clock script, on the r16
sources; ``current`` is release 1.1's placement). ``scripts/clock_levels.tcl``
reads both at SS, wires estimated from placement as the clock stage does::

    core_clk at ss               release-1.0    current     diff
    skew ps                            38.8       49.5     10.7
    insertion ps                      307.8      377.6     69.8
    mean gated u_packer               296.5      361.2     64.7
    mean gated u_staging              297.2      361.7     64.5
    mean ungated u_deskew             298.1      365.2     67.1
    mean ungated u_lanes              297.6      360.5     62.9
    clock_swing: FAIL, over 5 ps apart: skew ps, insertion ps

The test fails as expected: the old stage's tree moves by 11 ps of skew and
70 ps of insertion between two placements that differ only by the cells that
legalization moved around the spares. The figures are before repair and on
estimated wires, so they differ from the final 62.3 and 79.1 ps, which the
same trees gave after repair, routing and extraction.

What follows
------------

The fix (runs r19 and later, ``doc/plan.rst``, Core clock tree) takes the
top of core_clk and the macro joins away from the builder: a written trunk
of root, hub, branches and taps, the clock gates fed from taps of their own,
the macro clock pins on buffers placed at the pins, and the builder below
the taps only.
