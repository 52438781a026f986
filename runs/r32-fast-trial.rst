r32: the 1.33 GHz grade's synthesis, floorplan, trial placement and early drop
===============================================================================

The grade is built by the release scripts with ``make GRADE=fast`` (commit
371b0c9 and after): the status fix's patched RTL, core_clk at 750 ps with
22.5 ps of setup uncertainty, release 1.3's die and core, and its own trunk
and spare lists. This record covers synthesis, the floorplan, the path
groups at placement and the first power and drop figures, which decided
the grid change of commits 40f8f08 and 3b555fc.

Synthesis
---------

Synthesis at 750 ps with LVT and SLVT, beside release 1.2's at 941 ps
(``build/fast/synth/counts.txt``, ``build/synth/counts.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, 941 ps
     - Grade, 750 ps
   * - cells
     - 36,309
     - 35,540
   * - registers
     - 10,328
     - 10,327
   * - standard-cell area
     - 5,446.9 um2
     - 5,460.6 um2 (+0.25%)
   * - SLVT share
     - 1.0%
     - 2.7%
   * - starting utilization (scan flops)
     - 51.95%
     - 51.99%
   * - with the spare cells
     - 52.24%
     - 52.28% (874 cells)

The area stays in the band, so no unit was searched for growth. The one
register fewer is the status fix's (the underflow edge register is gone from
the patched RTL). Synthesis names its worst path at 72 ps short::

    Note: [FLOW-046] the latest path runs from u_core_rst_sync.release_stage[1]$_DFF_PN0_/QN
    to u_command_sync.u_dst_rst_sync.meta$_DFF_P_/D

That is a crossing from core_clk into ring_clk, which the SDC bounds by
750 ps with ``-ignore_clock_latency``. Synthesis times it between the two
clocks' ideal edges (74 ps apart) and not by the bound; the layout's timer
gives it 443 ps of slack at placement. Release 1.2's synthesis shows the
same kind of path as its worst.

Floorplan
---------

The floorplan takes the die from ``grades/fast/grade.mk`` (246.24 x
123.12 um, core 241.92 x 118.80 um) and places the six macros and the pins
as release 1.3 has them. ``make GRADE=fast check-floorplan`` passed every
line, among them::

    ok   utilization 51.99 % (target 52 +- 0.5)
    ok   utilization with 874 spare cells (82.6 um2) 52.28 % (target 52 +- 0.5)
    ok   die 246.240 x 123.120 um as given (246.24 x 123.12 um)

Each new check was seen failing on a bad input. The floorplan stage, given
the grade's netlist in a die one row smaller (``FLOORPLAN_DIE="240.84
120.42"``)::

    Error: floorplan.tcl, 50 utilization 54.42 % in the given 240.840 x 120.420 um die, outside 52 +- 0.5 %

The floorplan check with ``FLOORPLAN_DIE="246.78 123.39"``::

    FAIL die 246.240 x 123.120 um as given (246.78 x 123.39 um)

``make GRADE=fast grade-design-check`` with core_clk at 0.76 ns in
``grades/fast/design.json``::

    grade-design-check: grades/fast/design.json is not the status fix list at 750 ps

Lists
-----

``make GRADE=fast spares`` wrote ``spares/fast/spares.txt`` from the
grade's placement: 38 groups, 874 cells, 82.6 um2, every register within
25.9 um of a group (release 1.2: 39 groups, 897 cells). ``make GRADE=fast
trunk`` first stopped::

    Error: trunk_list.tcl, 187 tap west has no registers

No core_clk register of the grade lay nearest to the west seed (22, 60 um)
in the first round, where release 1.2 had 78. The generator now leaves out
a seed that no register is nearest to, which gives release 1.2's list
unchanged (``make trunk-check`` passed) and the grade nine register taps.

Path groups
-----------

``make GRADE=fast path-groups`` (``scripts/path_groups.tcl``) times the
worst path of each planned group at SS with 5% OCV and the grade's
uncertainty. At placement and after the scan stage the clocks are ideal and
the wires estimated; the routed figures use the extracted SPEF and the
built trees. Release 1.2's figures at 941 ps are beside them.

.. list-table::
   :header-rows: 1

   * - Group
     - Placed (4_place)
     - Scan stage
     - Routed (6_final)
     - Release 1.2 routed
     - Cause
   * - packer block start to scrambler
     - 95.0
     - 93.7
     - 85.7
     - 161.1
     - 14 LVT cells, one register feeding the four lanes' scramblers
   * - pacing decision (threshold to hold_full)
     - 115.4
     - 111.8
     - 95.3
     - 166.2
     - compare and select, 18 cells
   * - core_rst_n fan-out
     - 75.1
     - 74.7
     - 107.2
     - 174.5
     - bypass mux and repair buffers to the macro and deskew address inputs
   * - macro write (to macro pins)
     - 104.3 (scan stage)
     - 104.3
     - 129.3
     - 303.1
     - lane FIFO flush into the reassembly address, fan-out 17
   * - macro read (from macro pins)
     - 359.5
     - 359.5
     - 342.2
     - 534.7
     - the macro's clock-to-output
   * - crossings bounded by core_clk's period
     - 349.6
     - 349.3
     - 369.6
     - 580.9
     - ingress FIFO word into deskew (worst of six)
   * - scan links between domains
     - not stitched
     - 585.5
     - 626.7
     - 815.3
     - lockup latch to the next chain's first flop
   * - scan_in and scan_out ports
     - not stitched
     - 437.5
     - 474.1
     - 579.0
     - port to chain end
   * - core_clk, every path
     - 69.6
     - -3.0
     - 78.8
     - 161.1
     - see below

Every planned group met at placement, so none was changed. The plan had
the first two 18.3 and 10.6 ps short and the reset fan-out 9 to 25 ps short
at 750 ps, scaled from release 1.2's paths. Synthesis at 750 ps maps these
cones shallower at the same area: the block start path takes about 640 ps
of logic and wire where release 1.2's took about 750, still all in LVT. The
core reset fan-out meets its 750 ps bound by 75 ps at placement and 107 ps
routed with the buffering that synthesis and repair give it. It is not yet
the planned buffer tree of the plan, which is open for the closing work.

The one miss, -3.0 ps at the scan stage, is a deskew compare of two links'
line-start entries (``u_deskew.g_link[0].start_entry`` to
``g_link[2].start_entry``, fan-out 27), after the spare cells moved its
neighbours. The repair after the clock tree mended it by sizing (+30.6 ps
worst at that stage), and the routed worst path is a lane FIFO pointer into
its storage enables, at +78.8 ps.

Power and static drop
---------------------

The first routed layout of the grade (the grid of release 1.2) was measured
with ``signoff run signoff/frl_bridge_fast.toml --only power,ir`` and the
workload at 0.75 ns::

    figures: power_mw=56.918
    fail drop/VDD: 2.1134 % (at most 2), 14.8 mV at _44113_ (239.193, 69.93)

56.9 mW lies in the plan's 56 to 58 mW, of which 40.4 mW is the macros (with
the 3 mW each that the specification counts) and 4.9 mW the clock trees.
The drop, however, was worst at the east edge and not beside u_rb1. The map
from ``scripts/ir_map.py`` (worst drop per region, % of 0.7 V)::

    y \ x        14     38     63     87    111    135    159    184    208    232
       109     0.59   1.03   1.43   1.55   1.97   1.46   1.78   1.93   1.35   1.39
        85     0.60   0.68   1.63      -   1.55   1.48   1.41      -   1.59   1.95
        62     0.63   1.36   1.66   1.90   1.57   1.65   1.54   1.67   1.82   2.11
        38     0.65   0.73   1.69      -   1.50   1.43   1.18      -   1.78   2.06
        14     0.69   1.14   1.57   1.69   1.57   1.55   1.38   1.95   1.63   1.80

The VDD bumps stand in columns at x = 8, 58, 108, 158 and 208 um, so the
lane FIFOs and egress east of 225 um are 31 um or more from the last column,
and their current crosses to it on the horizontal layers, M6 and M8. The
drop analysis of sign-off's own layout was run again with one layer's sheet
resistance halved, which stands for twice that layer's straps:

.. list-table::
   :header-rows: 1

   * - Layer halved
     - Worst drop
     - Where
   * - none
     - 2.11%
     - east edge (239, 70)
   * - M6 (0.38 to 0.19 ohm/sq)
     - 1.89%
     - top of the stack (109, 101)
   * - M7 (0.401 to 0.20)
     - 1.95%
     - east edge
   * - M8 (0.401 to 0.20)
     - 1.77%
     - east edge

M8 carries the most and no signal uses it, where M6 and M7 carry channel
A's crossing. The grade therefore doubles the M8 straps. The first try
halved the M8 pitch (commit 40f8f08), which signed off with 1.653% drop in
a whole run, but its top VDD strap lay across the core's edge and the M9
supply pins grew from 120.969 to 121.66 um. ``make GRADE=fast
grade-abstract-check`` failed on those views::

    abstract: frl_bridge.lef differs
    grade-abstract-check: FAIL against build/eco/status_fix/handoff

Commit 3b555fc adds instead four VDD and four VSS M8 straps halfway between
the 25 um ones, all inside the core, so the M9 pins and the bump points stay
as in release 1.3. The bump generator had placed its rows on every other M8
strap, and now places them 50 um apart by position, which gives release
1.3's bumps on both grids (``power-sources-check`` failed on the halved
pitch before that). The grade's figures with the added straps are in r33.
