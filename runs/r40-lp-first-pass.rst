r40: the power-recovery revision's first full pass
==================================================

The revision ``frl_bridge_lp`` (``make GRADE=lp``) is release 1.3's RTL
with clock gates on the six macros and on 20 core_clk banks
(``grades/lp/rtl.patch``), laid out anew on release 1.3's die, pins, grid and
macro places. This run takes it from synthesis to GDS and signs it off in
both modes, with the project's own checks, at commit cc627d7 and after.

What was run
------------

- ``make GRADE=lp gds`` after ``make GRADE=lp place spares scan trunk``:
  the spare and trunk lists are the revision's own, from its placement.
- ``make GRADE=lp handoff``, then ``make lp-signoff-run
  LP_SIGNOFF_FLAGS=--record THREADS=8``: the sign-off command and the 23 own
  checks of ``LP_OWN_CHECKS``, 31 min 19 s.

::

    SIGNOFF PASS frl_bridge_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    goals power_mw 29.116 (at most 38)
    goals clock_power_mw 2.1283 (at most 3.42)
    power-recovery revision: command passed or open, own checks passed or open

The first attempt failed
------------------------

The first pass, with the lane storage and the raster's read data as unpacked
arrays, gave ``SIGNOFF FAIL`` on two checks:

::

    ERROR rtl          0 of 1 items passed, 114 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for frl_bridge_lp: run once with --record, and commit it

Each array's words now load under several gated clocks, and the command's
RTL reader maps a memory to registers only with one write clock (``Not
mapping memory \u_lanes.storage ... (write clock 8 is incompatible with other
clocks)``, the same for ``u_raster.read_data``). Both are packed arrays now
(commit ed998f6), which the reader takes as registers, and the record row
was written with ``--record``. The new netlist placed the deskew registers
differently, and the trunk assignment of r39 then put eleven gates on one
branch (105 and 391 ps of skew and insertion at the clock stage), so the
west taps and gates now hang from the nearest of three west branch seeds,
with wide gates on the hub (commit c2935fb). That first layout's figures
(29.2 mW, 2.23 mW, skew 50.7 ps) were not kept.

Placement and clock stage
-------------------------

Judged before routing: utilization 51.99% at global placement and 52.29%
with the 897 spare cells (``check-floorplan``, 52 +- 0.5). On the
scan-stage layout with ideal clocks (``make GRADE=lp path-groups``) the
worst slack per planned group at SS was +152.7 ps (packer block start to
scrambler), +215.8 (pacing decision), +161.9 (core_rst_n fan-out), +276.4
(macro write), +542.8 (macro read) and +109.6 ps for all of core_clk. At
the clock stage the macro leads were 2.7 to 40.2 ps at SS and -1.5 to
26.8 ps at FF (u_stage0 at FF slightly behind its input registers), and
hold repair used 5.48% of cell area.

Figures
-------

.. list-table:: The revision against release 1.3 (r37, r38) and the prediction (r38)
   :header-rows: 1

   * - Figure
     - Revision
     - Prediction
     - Release 1.3
   * - power at the workload
     - 29.12 mW
     - 28.87 mW
     - 49.59 mW
   * - macro clock pins
     - 2.29 mW
     - 2.26 mW
     - 17.16 mW
   * - clock trees (clock_power_mw)
     - 2.13 mW
     - 2.10 mW
     - 3.87 mW
   * - registers
     - 4.18 mW
     -
     - 8.03 mW
   * - setup, SS
     - +197.7 ps
     -
     - +167.1 ps
   * - hold, FF, func and shift
     - +6.9 ps
     -
     - +7.2 and +8.1 ps
   * - core_clk skew, SS / TT / FF
     - 56.5 / 46.4 / 41.0 ps
     -
     - 42.6 ps at SS
   * - core_clk insertion, SS / TT / FF
     - 313.2 / 234.7 / 190.9 ps
     -
     - 288.2 ps at SS
   * - skew of sdi_clk, frl_clk, ring_clk at SS
     - 9.1, 2.8, 3.5 ps
     -
     - 8.2, 1.8, 3.0 ps
   * - macro leads, SS and FF
     - 7.1 to 41.2 and 4.3 to 26.9 ps
     -
     - 14 to 26 and 11 to 16 ps
   * - hold buffers
     - 6.66% (5,691, 473.6 um2)
     -
     - 4.32%
   * - SLVT
     - 0.18%
     -
     - 0.27%
   * - static drop, VDD and VSS
     - 1.37% and 1.41%, estimate
     -
     - 1.74% and 1.49%
   * - clock gating checks
     - setup +341.2 ps at SS, hold +108.0 ps at FF (worst of 28)
     -
     -
   * - shift clock window
     - 36 ps
     -
     - 52 ps
   * - read to lane FIFO write
     - 9 cycles, RTL and routed
     -
     - 9 cycles
   * - SDI-to-FRL delay spread
     - 0.83 frl_clk cycles
     -
     - 0.83
   * - placed cells, cell area
     - 45,976, 7,109.5 um2
     -
     - 43,126, 6,899.6 um2

The power table (``scripts/power_table.py`` on this run's report)::

    macros, as the specification counts them       18.000
    macro clock pins                                2.290
    macro other pins and leakage                    0.795
    core_clk trunk                                  0.352
    core_clk leaves, ungated                        0.651
    core_clk clock gates                            0.034
    core_clk below gates                            0.763
    sdi_clk tree                                    0.234
    frl_clk tree                                    0.074
    ring_clk tree                                   0.018
    registers                                       4.180
    logic                                           1.666
    leakage of the standard cells                   0.060
    total                                          29.116

Each gate's duty at the workload, from ``make GRADE=lp gate-count-routed``
on the routed netlist (edges equal to the required cycles for all 28): the
reassembly macros 19.7%, the staging macros 0.15 and 0.16%, deskew capture
10.7%, deskew write, raster read data and quads 9.9%, lane groups 11.6%,
packer 87.8%, staging 0.18%. With u_rb0's enable forced high the count
failed: ``+94497 edges against the required cycles ..., never closes``.

The power came out 0.25 mW above the prediction, the clock trees 0.03 mW
above. The registers saved 3.85 mW (4.06 predicted). The ungated leaves
fell by 1.93 mW and the trunk by 0.18 mW, while the leaves below gates rose
from 0.47 to 0.76 mW with the 20 new gated trees and the gates themselves
drew 0.03 mW.

Own checks
----------

All 23 passed: lp-design-check, check-floorplan (51.99% at global
placement), spares-check, check-spares, trunk-check, power-sources-check,
clock-tree (three corners), slvt-share, hold-share, latency and
latency-routed, xcheck and xcheck-routed, scan-shift (16 chains), the shift
clock window, handoff-check (within 9.3 ps of setup and 0.2 ps of hold at
SS), grade-abstract-check (LEF and pin files as release 1.3's),
gating-checks, macro-lead, lp-gate-proof, lp-gate-proof-negative,
gate-count-routed and gate-count-held-open.

The command's mutant check caught 27 of 30 over all modules and 19 of 20 in
control logic, with one of each proved equivalent: mutant 16 (SE inverted
on deskew link 2's write gate, which keeps it open in func mode) and mutant
92 (the core reset left out of deskew link 3's write gate enable). The
survivors are release 1.3's own (3, 9, 24, and 109, which is release 1.3's
107). Line coverage 99.7%, branch coverage 99.1%.

Open after this pass
--------------------

- core_clk skew and insertion at SS (56.5 and 313.2 ps) are within the
  limits but above release 1.2's aim of 42.6 and 288.2 ps. The deskew
  capture and write registers whose gates drive registers spread over the
  channels and the west band arrive last.
- Hold buffers 6.66% against release 1.2's 4.32%, and the shift clock
  window 36 ps against 52 ps, which chip integration would have to hold.
- Macro leads of 41.2 ps (u_rb0) and 7.1 ps (u_stage1) at SS lie outside
  release 1.2's range of 14 to 26 ps.
- The macro power figures rest on the fakeram's typical-only model.

CI
--

``.ci/run`` with an empty HOME on a clean clone of cc627d7 (commit
a7878f9's checks are the same): ``ci: 4 passed, 0 failed, 695 s``, 11 min
35 s in all, against 16 min 3 s for the three configurations in series at
release 1.4 and the 20-minute aim. The chains ended after 375 s (release
1.2's flow), 546 s (function checks of release 1.2 and the fix), 640 s (the
grade) and 695 s (the revision: bench, coverage, mutants, the gate proofs
and their failing tasks, synthesis, placement, the early check and both
equivalence proofs).

Not run: the release bars (``--release``).
