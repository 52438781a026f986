r37: release 1.4, three configurations from a clean checkout
============================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release FAST_SIGNOFF_FLAGS=--release``
in a clean clone of commit 41129a2 beside the locked limits, with an empty
build folder. ``signoff lock`` passed in the clone before the run, and no
pending list was present. The run synthesized and laid out release 1.2's
layout from the sources, rebuilt release 1.1's final DEF from its commit for
the frozen check, made the status fix on release 1.2's database,
synthesized and laid out the 1.33 GHz grade, wrote the three sets of
hand-off views, and ran the sign-off command and the project's own checks
on each configuration. It took 7,120 s (1 h 58 min) and ended with exit
status 0.

::

    release 1.1: build/release-1.1/6_final.def matches the released hash
    layout: build/layout/6_final.def matches eco/status_fix/base.sha256
    layout: metal-only fix took 25 s, 46f7374362adf2ac12b961cd127e520432f77c5e7e486357c06ae47789f816b6  build/eco/status_fix/layout/6_final.def
    SIGNOFF PASS frl_bridge: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frl_bridge_status_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
    status fix: command and own checks passed
    SIGNOFF PASS frl_bridge_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    grade-final-check: build/fast/layout/6_final.def matches grades/fast/final.sha256
    1.33 GHz grade: command passed or open, own checks passed or open
    signoff: command and own checks passed, release 1.2 and the status fix; the 1.33 GHz grade as above

The record check passed in all three (16 of 16 items each), so every
recorded figure held within its tolerance, and the frozen checks passed:
release 1.2's layout against release 1.1, the fix against release 1.2, and
the grade's ports, pins, pin order and outline against the fix. The three
final DEFs have the hashes taken at their releases:

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF (sha256)
     - Held by
   * - release 1.2
     - 0d64b3e01fcac33a...
     - ``eco/status_fix/base.sha256``, ``RELEASE_SHA256_1.2``
   * - release 1.3 (the fix)
     - 46f7374362adf2ac...
     - the records of r28 and r30
   * - 1.33 GHz grade
     - af9f9a71630125ed...
     - ``grades/fast/final.sha256``

Every own check of the three passed: 16 for release 1.2's layout, the fix's
three (``status-fix-checks``, ``status-fix-abstract-check``,
``status-fix-handoff-check``) and the grade's 18, among them
``grade-final-check`` and ``reset-fanout``. No item failed, so
``tb/pending`` holds no row.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2's layout
     - Release 1.3 (fix)
     - 1.33 GHz grade
   * - setup at SS
     - +167.1 ps
     - +167.1 ps
     - +75.5 ps
   * - hold, worst (FF)
     - +7.2 ps
     - +7.2 ps
     - +6.1 ps
   * - static drop, VDD
     - 1.740%
     - 1.740%
     - 1.662%
   * - power at the workload
     - 49.59 mW
     - 49.59 mW
     - 56.81 mW
   * - placed cells
     - 43,126
     - 43,126
     - 43,093
   * - wire length
     - 309,392 um
     - 309,450 um
     - 327,451 um
   * - hold buffers
     - 4.32%
     - 4.32%
     - 4.99%
   * - shift clock window
     - 52 ps
     - 52 ps
     - 48 ps
   * - hand-off views
     - 6 sessions passed
     - 6 sessions passed
     - 6 sessions passed

Each figure equals the one of the configuration's last sign-off run (r30
for release 1.2's layout and the fix, r36 for the grade), since each
layout rebuilt byte for byte.

Continuous integration
----------------------

``.ci/run`` on a clean clone of 41129a2 beside the locked limits, with an
empty HOME and nothing else running: ``ci: 10 passed, 0 failed`` in 963 s
(16 min 3 s), within the 20-minute aim, against 16 min 4 s for release
1.3's records (r33). It now also places the grade with its ingress regions
and checks each link's registers in its strip of the band.
