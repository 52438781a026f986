r51: sign-off of the three layouts with the deskew fix
=======================================================

The sign-off command ran with ``--record`` on each final layout that
release 1.5.1 rebuilds, one configuration at a time, each followed by the
project's own checks: the revision on r50's layout (commit b5fdf76, run of
``make lp-signoff-run``), the grade on its layout with the scan input window
(ef23a7f, ``make fast-signoff-run``) and the block on its layout with the
ingress FIFOs in the west band (f95ec72, ``signoff run`` and ``make -k`` of
the block's own checks). The bench of the grade's and the block's runs
holds the case for mutant 108; the revision's ran before it was added.

::

    SIGNOFF PASS frl_bridge_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    power-recovery revision: command passed or open, own checks passed or open
    SIGNOFF PASS frl_bridge_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frl_bridge: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own exit 0

Every own check passed: the revision's 24, the grade's 18 and the block's
17. The record was written for all three (``runs/signoff.csv``), so the
record check was not applicable in these runs; the release run compares
with it.

.. list-table:: Sign-off and own-check figures
   :header-rows: 1

   * - Figure
     - 1.0625 GHz block
     - 1.33 GHz grade
     - Revision
   * - setup at SS
     - +191.3 ps
     - +75.3 ps
     - +178.6 ps
   * - hold at FF, func and shift
     - +7.1 ps, +7.1 ps
     - +6.8 ps, +6.8 ps
     - +4.3 ps, +8.5 ps
   * - power at the workload, clock power (estimate)
     - 49.48 mW, 3.79 mW
     - 56.62 mW, 4.70 mW
     - 29.03 mW, 2.07 mW (goals 38.0 and 3.42)
   * - static drop, VDD and VSS
     - 1.69%, 1.64%
     - 1.63%, 1.39%
     - 1.39%, 1.36%
   * - placed cells, cell area
     - 44,376, 6,956.1 um2
     - 43,271, 6,945.7 um2
     - 43,726, 6,928.1 um2
   * - hold buffers
     - 5.35%
     - 5.01%
     - 4.08%
   * - core_clk skew and insertion at SS
     - 41.4, 288.0 ps
     - 47.7, 292.7 ps
     - 52.9, 306.1 ps
   * - SLVT
     - 0.45%
     - 0.29%
     - 0.35%
   * - shift clock window at FF and SS
     - 51, 115 ps
     - 54, 121 ps
     - 63, 144 ps
   * - hand-off views against sign-off
     - 6.1 ps setup, 0.2 ps hold
     - 6.0 ps, 0.3 ps
     - 6.4 ps, 1.1 ps
   * - latency, line delay spread
     - 9 cycles, 0.83 frl_clk cycles
     - 9 cycles, 0.78
     - 9 cycles, 0.83
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20, one of each equivalent

The block's and the grade's surviving mutants are 3, 9, 15 and 24, and 105
and 109 in control logic: 108, which survived r50's bench, is caught. The
revision's are 3, 9, 24, 107 and 110, with 16 and 92 proved equivalent;
110 is 108's twin and the new case catches it on the block's RTL.

The revision's flow estimates (``make lp-estimates`` after its sign-off)
are 29.08 mW at the workload (+0.19% of sign-off's), 51.73 mW with every
gate open with a static drop of 1.75% on VDD and 1.59% on VSS, and
25.39 mW in shift.

.. figure:: r51-grade-layout.png

   The 1.33 GHz grade's final layout, coloured as ``doc/layout.png``.

.. figure:: r51-revision-layout.png

   The revision's final layout.

Not covered here: the revision's bench with the case for mutant 108, which
the release run gives, and CI on a clean clone.
