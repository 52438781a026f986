r33: the 1.33 GHz grade's first full pass, beside release 1.2 and the fix
===========================================================================

``make signoff THREADS=8 FAST_SIGNOFF_FLAGS=--record`` ran on commit
23d4e5d, in the working checkout with uncommitted edits to README.md and
doc/design_review.rst only. It built release 1.2's layout, the status fix
and the grade with its hand-off views, and ran the sign-off command and the
own checks on all three. It took 66 min 13 s. ``--record`` wrote the
grade's rows of ``signoff.csv``, so its record check is N/A in this run.
The rows of release 1.2 and the fix were compared and held.

::

    SIGNOFF PASS frl_bridge: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frl_bridge_status_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
    status fix: command and own checks passed
    SIGNOFF PASS frl_bridge_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    1.33 GHz grade: command passed or open, own checks passed or open
    signoff: command and own checks passed, release 1.2 and the status fix; the 1.33 GHz grade as above

Release 1.2's final DEF was rebuilt to its hash (0d64b3e0...) by the
changed scripts, and the fix to its own (46f73743...), before and in this
run. Nothing failed, so ``tb/pending`` holds no row.

The grade
---------

The layout is the third of the grade (commit 3b555fc and after): release
1.2's grid with four VDD and four VSS M8 straps added inside the core.
``frozen`` passed on ports, pins, pin order and outline against release
1.3's final DEF, and ``grade-abstract-check`` found the LEF and the four pin
files equal to release 1.3's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade
     - Source
   * - setup, SS
     - +83.3 ps (core_clk at 750 ps); TT +257.8, FF +281.3
     - sign-off slack
   * - hold, func
     - +18.4 (SS), +12.0 (TT), +7.5 ps (FF)
     - sign-off slack
   * - hold, shift, FF
     - +8.1 ps
     - sign-off slack
   * - static drop
     - VDD 1.650% (11.6 mV, east edge), VSS 1.450%
     - sign-off ir, estimate
   * - power at the workload
     - 56.92 mW: macros 40.36, clock trees 4.94, leakage 0.83
     - sign-off power, estimate
   * - hold buffers
     - 4,121, 348.8 of 6,977.0 um2, 5.00%
     - ``hold-share``
   * - SLVT
     - 157 of 43,390 cells, 0.36%
     - ``slvt-share``
   * - core_clk skew, insertion
     - SS 48.7, 289.1; TT 35.9, 208.9; FF 30.9, 166.2 ps
     - ``clock-tree``
   * - sdi_clk, frl_clk, ring_clk skew at SS
     - 10.7, 3.0, 3.3 ps (insertion 190.3, 157.0, 149.1)
     - ``clock-tree``
   * - latency, line delay
     - 9 core cycles (416 groups); spread 0.78 frl_clk cycles, RTL and routed
     - ``latency``, ``latency-routed``
   * - X after reset, scan shift
     - pass on RTL and routed; 16 chains of up to 646 flops
     - ``xcheck``, ``xcheck-routed``, ``scan-shift``
   * - shift clock window
     - 45 ps (FF), 100 ps (SS)
     - ``shift-clock-window``
   * - hand-off views
     - within 4.5 ps of sign-off's setup and 1.1 ps of its hold
     - ``handoff-check``
   * - floorplan, spares, lists, bumps
     - all passed
     - ``check-floorplan``, ``check-spares``, ``spares-check``,
       ``trunk-check``, ``power-sources-check``
   * - raster rate
     - 2,385.2 Mpixel/s
     - sign-off bench
   * - coverage, mutants
     - pass; survivors 3, 9, 15, 24 and 107 as in release 1.3
     - sign-off coverage, mutants

The three layouts of the grade
------------------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Grid
     - Setup (flow)
     - Hold FF (flow)
     - VDD drop
     - M9 supply pins
   * - first (r32)
     - release 1.2's
     - +80.2
     - +8.1
     - 2.113%
     - as release 1.3
   * - second (40f8f08)
     - M8 pitch halved
     - +78.9
     - +8.1
     - 1.653%, whole sign-off passed
     - VDD pins 0.69 um longer, ``grade-abstract-check`` failed
   * - third (3b555fc)
     - four M8 pairs added inside the core
     - +78.9
     - +8.1
     - 1.650%
     - as release 1.3

Placement
---------

.. image:: r33-fast-layout.png

The grade keeps the floorplan's macros and pins, but its placement differs
from release 1.2's in the west. The ingress FIFOs, whose read sides run on
core_clk, lie in the rows above and below the reassembly stack, and the
band from 0 to 35 um holds little more than the port registers beside the
SDI pins. At 750 ps the placer draws them towards deskew, and their
sdi_clk side, with a 6.7 ns period, lets them go. This is why no core_clk
register lay nearest the trunk's west seed (r32). Every timing figure
above holds with it, and sdi_clk's skew is 10.7 ps against release 1.2's
8.2 ps. No placement region holds the band plan, as in release 1.2.

Continuous integration
----------------------

``.ci/run`` on a clean clone of 23d4e5d, with an empty HOME: ``ci: 10
passed, 0 failed`` in 16 min 7 s, while the grade's third layout was being
built on four other threads, and on a clean clone of 44186ec, which adds
only records and documents, in 16 min 4 s with nothing else running. Both
are within the 20-minute aim. CI adds the
grade's lock, design, bench at 0.75 ns, coverage and mutants, its synthesis
at 750 ps with the equivalence proof, its placement with the floorplan check
and the proof of the placed netlist, and its early sign-off, to release
1.2's and the fix's checks (9 min 11 s before).

Open
----

- The planned buffer tree of the core reset fan-out is not built; the
  fan-out meets its bound with the buffering of synthesis and repair.
- The ingress FIFOs leave the west band at 750 ps, as described above.
- Clock power of the grade is 4.94 mW against release 1.2's 3.87 mW, 28%
  more for a clock 25% faster; release 1.2's clock power, 24% over release
  1.1's, stays listed in the README.
