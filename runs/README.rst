Runs
====

Each row is one run of the flow that decided something. Slack is at the SS
corner in ps (setup) and the worst hold over SS, TT and FF. Cells are placed
instances without taps, fill or decap. The record of each run is beside this
file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core_clk
     - TNS
     - Worst hold
     - Overflow
     - DRC
     - Cells
     - Std-cell area (um2)
     - Record
   * - r01
     - 113bcd3
     - detailed placement
     - 196.5
     - 0
     - not timed
     -
     -
     - 38,725
     - 6,439.7
     - ``r01-placement.rst``
   * - r02
     - a5616f8
     - final, GDS
     - 186.1
     - 0
     - 7.5 (FF)
     - 0
     - 0 (router)
     - 42,716
     - 6,809.9
     - ``r02-route.rst``
   * - r03
     - 9432829
     - sign-off IR drop
     - 186.1
     - 0
     - 7.5 (FF)
     - 0
     - 0 (router)
     - 42,716
     - 6,809.9
     - ``r03-ir-drop.rst``
   * - r04
     - 59b2fe0
     - whole sign-off, SIGNOFF PASS, one own check failed
     - 194.5 (sign-off)
     - 0
     - 7.0 (sign-off)
     - 0
     - 0 judged
     - 42,716
     - 6,809.9
     - ``r04-signoff.rst``

   * - r05
     - fad141c
     - final, trial folder
     - 180.0
     - 0
     - 4.9 (FF)
     - 0
     - 0 (router)
     - 42,919
     - 6,822.7
     - ``r05-scan-out.rst``
   * - r06
     - 1328dd1
     - whole sign-off and own checks, all passed
     - 190.6 (sign-off)
     - 0
     - 5.9 (sign-off)
     - 0
     - 0 judged
     - 42,919
     - 6,822.7
     - ``r06-signoff.rst``
   * - r07
     - 4c61dd8
     - ECO stage on a trial layout routed without repair
     - 190.1 (sign-off)
     - 0
     - 2.1 (sign-off, after the ECO)
     - 0
     - 0 (router)
     - 42,275
     - 6,758.2
     - ``r07-eco.rst``
   * - r08
     - 3301e4a
     - shift clock window on the r06 layout, timing only
     - 190.6
     - 0
     - 5.9
     -
     -
     - 42,919
     - 6,822.7
     - ``r08-shift-clock.rst``
   * - r09
     - 1f81118
     - final, GDS, trial folder
     - 172.6
     - 0
     - 7.3 (FF)
     - 0
     - 0 (router)
     - 42,563
     - 6,798.2
     - ``r09-scan-ports.rst``
   * - r10
     - 58450b2
     - whole sign-off and own checks, all passed
     - 166.3 (sign-off)
     - 0
     - 8.4 (sign-off)
     - 0
     - 0 judged
     - 42,307
     - 6,808.9
     - ``r10-signoff.rst``
   * - r11
     - 92068af
     - release 1.0: whole sign-off from a clean checkout with the release
       bars, and own checks, all passed
     - 166.3 (sign-off)
     - 0
     - 8.4 (sign-off)
     - 0
     - 0 judged
     - 42,307
     - 6,808.9
     - ``r11-release.rst``
   * - r12
     - 7cc0af7
     - final, GDS, frozen check against release 1.0: failed on logic with
       40 groups, passed with 39 and repair that keeps logic
     - 161.2 (flow)
     - 0
     - 1.8 (flow, FF)
     - 0
     - 0 (router)
     - 42,899
     - 6,860.9
     - ``r12-spares.rst``
   * - r13
     - 7cc0af7
     - trial metal-only fix on a scratch copy: frozen base layers, equiv,
       rtl, routing passed
     - not timed
     -
     -
     - 0
     - 0 (router)
     - 42,899
     - 6,860.9
     - ``r13-spare-trial.rst``
   * - r14
     - 7cc0af7
     - whole sign-off from a clean checkout: record (wire length) and the
       hand-off check (spare clocks) failed
     - 166.6 (sign-off)
     - 0
     - 2.9 (sign-off)
     - 0
     - 0 judged
     - 42,899
     - 6,860.9
     - ``r14-signoff.rst``
   * - r15
     - 9dcafda
     - closing run of release 1.1: whole sign-off with the record renewed,
       and own checks, all passed
     - 166.6 (sign-off)
     - 0
     - 2.9 (sign-off)
     - 0
     - 0 judged
     - 42,899
     - 6,860.9
     - ``r15-closing.rst``
   * - r16
     - 8c58e25
     - release 1.1: whole sign-off from a clean checkout beside the lock,
       with the release bars, and own checks, all passed
     - 166.6 (sign-off)
     - 0
     - 2.9 (sign-off)
     - 0
     - 0 judged
     - 42,899
     - 6,860.9
     - ``r16-release.rst``
   * - r17
     - 897e202
     - property proof of the staging clock gate (mutant 15), passed, and
       failed on a copy without a hold term
     - not timed
     -
     -
     -
     -
     -
     -
     - ``r17-gate-proof.rst``
   * - r18
     - 2cd47a7
     - analysis of release 1.1's core_clk tree against 1.0's, and the old
       clock stage on both placements, failed as expected
     - 166.6 (sign-off, r16)
     - 0
     - 2.9 (sign-off, r16)
     -
     -
     - 42,899
     - 6,860.9
     - ``r18-core-clk-cause.rst``
   * - r19
     - 60f206b
     - four trunk designs to GDS, the last one kept
     - 161.0
     - 0
     - 8.0 (FF, ECO stage)
     - 0
     - 0 (router)
     - 43,126
     - 6,899.4
     - ``r19-core-clk-trunk.rst``
   * - r20
     - 60f206b
     - the written trunk on release 1.0's and 1.1's placements, within 4 ps
     - not timed
     -
     -
     -
     -
     -
     -
     - ``r20-two-placements.rst``
   * - r21
     - 60f206b
     - closing run of release 1.2: whole sign-off with the record renewed,
       and own checks, all passed
     - 167.1 (sign-off)
     - 0
     - 7.4 (sign-off)
     - 0
     - 0 judged
     - 43,126
     - 6,899.4
     - ``r21-closing.rst``
   * - r22
     - b7d126c
     - release 1.2: whole sign-off from a clean checkout beside the lock,
       with the release bars, and own checks, all passed
     - 167.1 (sign-off)
     - 0
     - 7.4 (sign-off)
     - 0
     - 0 judged
     - 43,126
     - 6,899.4
     - ``r22-release.rst``
   * - r23
     - b7d126c
     - final, on copies of the clock and ECO stages: three designs for the
       sdi_clk, frl_clk and ring_clk trees, none kept
     - 158.6 to 161.0 (flow)
     - 0
     - 6.0 to 8.1 (flow, FF)
     - 0
     - 0 (router)
     - 43,070 to 43,139
     - 6,898.4 to 6,901.8
     - ``r23-other-trees.rst``
   * - r24
     - 4aba712
     - final, on copies of the stages: further designs for the sdi_clk,
       frl_clk and ring_clk trees, and the leaf balance that was kept
     - 160.3 to 161.0 (flow)
     - 0
     - 5.3 to 8.1 (flow, FF)
     - 0
     - 0 (router)
     - 43,126 on the kept layout
     - 6,899.6 on the kept layout
     - ``r24-leaf-balance.rst``
   * - r25
     - 08beb8e
     - sign-off, ``--record``
     - 167.1 (sign-off)
     - 0
     - 7.2 (sign-off)
     - 0
     - 0 judged
     - 43,126
     - 6,899.6
     - ``r25-closing.rst``
   * - r26
     - a7ced5d
     - sign-off, ``--release``, clean clone
     - 167.1 (sign-off)
     - 0
     - 7.2 (sign-off)
     - 0
     - 0 judged
     - 43,126
     - 6,899.6
     - ``r26-release.rst``
   * - r27
     - 48e27b9
     - bench, release 1.2's RTL against the fix's
     -
     -
     -
     -
     -
     -
     -
     - ``r27-status-fix-cases.rst``
   * - r28
     - 48e27b9
     - metal-only fix, routed and spliced
     - 167.1 (sign-off)
     - 0
     - 7.2 (sign-off)
     - 0
     - 0 judged
     - 43,126
     - 6,899.6
     - ``r28-status-fix-route.rst``
   * - r29
     - 48e27b9
     - sign-off of the fix, ``--record``
     - 167.1 (sign-off)
     - 0
     - 7.2 (sign-off)
     - 0
     - 0 judged
     - 43,126
     - 6,899.6
     - ``r29-status-fix-signoff.rst``
   * - r30
     - 031b670
     - sign-off of release 1.2's layout and of the fix, ``--release``, clean clone
     - 167.1 (sign-off)
     - 0
     - 7.2 (sign-off)
     - 0
     - 0 judged
     - 43,126
     - 6,899.6
     - ``r30-release.rst``
   * - r31
     - a8c8c82
     - 1.33 GHz grade: bench at 0.75 ns, check benches at 750 ps on RTL
     -
     -
     -
     -
     -
     -
     -
     - ``r31-fast-bench.rst``
   * - r32
     - 23d4e5d
     - 1.33 GHz grade: synthesis, placement, first route with release 1.2's grid, power and drop
     - 80.2 (flow)
     - 0
     - 8.1 (FF)
     - 0
     - 0 (router)
     - 43,390
     - 6,976.7
     - ``r32-fast-trial.rst``
   * - r33
     - 23d4e5d
     - whole sign-off of release 1.2's layout, the fix and the 1.33 GHz grade, SIGNOFF PASS for all three, grade ``--record``
     - 83.3 (sign-off, grade at 750 ps)
     - 0
     - 7.5 (sign-off, FF)
     - 0
     - 0 judged
     - 43,390
     - 6,977.0
     - ``r33-fast-first-pass.rst``
   * - r34
     - baa404d
     - 1.33 GHz grade: ingress FIFOs held to the west band, beside r33's placement, to the final layout
     - 72.0 (flow, band); 78.9 (flow, r33)
     - 0
     - 7.2 (FF, band)
     - 0
     - 0 (router)
     - 43,093 (band); 43,390
     - 6,936.6 (band); 6,977.0
     - ``r34-fast-ingress-band.rst``
   * - r35
     - 1b591b4
     - 1.33 GHz grade: core reset fan-out, on r33's layout and on the release layout
     - 72.0 (flow, release layout)
     - 0
     - 8.4 (FF, flow)
     -
     -
     - 43,093
     - 6,936.6
     - ``r35-fast-reset-fanout.rst``
   * - r36
     - baa404d
     - 1.33 GHz grade with the ingress band: sign-off and own checks, SIGNOFF PASS, ``--record``
     - 75.5 (sign-off, 750 ps)
     - 0
     - 6.1 (sign-off, FF)
     - 0
     - 0 judged
     - 43,093
     - 6,936.6
     - ``r36-fast-signoff.rst``
   * - r37
     - 41129a2
     - release 1.4: release 1.2's layout, the fix and the 1.33 GHz grade, ``--release``, clean clone, SIGNOFF PASS for all three
     - 167.1 (release 1.3), 75.5 (grade, 750 ps)
     - 0
     - 7.2 (release 1.3), 6.1 (grade)
     - 0
     - 0 judged
     - 43,126; 43,093
     - 6,899.6; 6,936.6
     - ``r37-release.rst``
   * - r38
     - 9bb7ef7
     - release 1.3's sign-off power (``--only power``), the workload counts and the gate choice, before the revision's RTL
     - not timed
     -
     -
     -
     -
     - 43,126
     - 6,899.6
     - ``r38-lp-power-plan.rst``
   * - r39
     - 715ed92
     - power-recovery revision: six trunk shapes at the clock stage on one scan-stage placement
     - 55.5 to 240.0 (flow, after repair)
     -
     - 6.2 (flow, FF)
     -
     -
     -
     -
     - ``r39-lp-trunk.rst``
   * - r40
     - cc627d7
     - power-recovery revision, first full pass: final, GDS, sign-off both modes and own checks, SIGNOFF PASS, ``--record``
     - 197.7 (sign-off)
     - 0
     - 6.9 (sign-off, FF)
     - 0
     - 0 judged
     - 45,976
     - 7,109.5
     - ``r40-lp-first-pass.rst``
   * - r41
     - 23e3be3
     - ``make signoff`` on a clean clone: release 1.2's layout, the fix, the 1.33 GHz grade and the revision, SIGNOFF PASS for all four, released hashes matched
     - 167.1 (release 1.3), 75.5 (grade), 197.7 (revision)
     - 0
     - 7.2, 6.1, 6.9
     - 0
     - 0 judged
     - 43,126; 43,093; 45,976
     - 6,899.6; 6,936.6; 7,109.5
     - ``r41-signoff-four.rst``
   * - r42
     - c3ba0db
     - power-recovery revision: eleven tree trials at the clock stage on r40's scan-stage placement (gate cells, buffers after the gates, builder options, gate leaves)
     - 166.0 (flow, kept trial)
     -
     - 6.3 (flow, FF)
     -
     -
     -
     -
     - ``r42-lp-gate-leaves.rst``
   * - r43
     - c3ba0db
     - power-recovery revision with a buffer after each gate, to GDS; own clock checks, no sign-off
     - 175.3 (flow)
     - 0
     - 8.1 (flow, FF)
     -
     -
     - 46,108
     - 7,119.7
     - ``r43-lp-gate-buffers.rst``
   * - r47
     - ebc814c
     - power-recovery revision, closure pass: scan input window, chains grouped by gate, gates on the west branches; final, GDS, sign-off both modes and own checks, SIGNOFF PASS, ``--record``
     - 212.0 (sign-off)
     - 0
     - 5.8 (sign-off, FF)
     - 0
     - 0 judged
     - 44,168
     - 6,968.1
     - ``r47-lp-closure.rst``
   * - r48
     - ebc814c
     - release 1.5: ``make signoff`` with ``--release`` on a clean checkout, release 1.2's layout, the fix, the 1.33 GHz grade and the revision, SIGNOFF PASS for all four, every own check passed, all final DEFs at their hashes
     - 167.1 (release 1.3), 75.5 (grade), 212.0 (revision)
     - 0
     - 7.2, 6.1, 5.8
     - 0
     - 0 judged
     - 43,126; 43,093; 44,168
     - 6,899.6; 6,936.6; 6,968.1
     - ``r48-release.rst``
   * - r49
     - b5fdf76
     - deskew fix's bench cases: the twelve runs on release 1.3's RTL and on the fix; four cases fail before and pass after
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r49-deskew-fix-cases.rst``
   * - r50
     - b5fdf76
     - the three configurations with the deskew fix laid out anew; the block's and the grade's first sign-off runs, the revision's own checks: frozen logic dropped, the grade's shift window of 45 ps mended, the block's FIFOs held to the west band
     - 203.4 (block), 63.9 (grade), 178.6 (revision)
     - 0
     - 5.2, 7.3, 4.3
     - 0
     - 0 judged
     - 44,304; 43,039; 43,726
     - 6,977.2; 6,925.6; 6,928.1
     - ``r50-deskew-fix-layouts.rst``
   * - r51
     - a0654ef
     - sign-off of the three layouts with the deskew fix, ``--record``, each with its own checks: SIGNOFF PASS for all three, every own check passed, revision's power goals met
     - 191.3 (block), 75.3 (grade), 178.6 (revision)
     - 0
     - 7.1, 6.8, 4.3
     - 0
     - 0 judged
     - 44,376; 43,271; 43,726
     - 6,956.1; 6,945.7; 6,928.1
     - ``r51-signoff.rst``
   * - r52
     - a0654ef
     - release 1.5.1: the three layouts built side by side from a clean checkout, then ``make signoff`` with ``--release``: SIGNOFF PASS for all three, every own check passed, all final DEFs at their hashes
     - 191.3 (block), 75.3 (grade), 178.6 (revision)
     - 0
     - 7.1, 6.8, 4.3
     - 0
     - 0 judged
     - 44,376; 43,271; 43,726
     - 6,956.1; 6,945.7; 6,928.1
     - ``r52-release.rst``

``signoff.csv`` holds the figures that the sign-off command recorded for the three layouts with the deskew fix in r51, after those of the power-recovery revision in r47 (after r40's, which its closure moved), for the 1.33 GHz grade in r36 (after r33's, which the band moved), for the status fix in r29 and for release 1.2's layout in r25 (``--record``), after r21 had recorded those of release 1.2 before the leaf balance, r15 those of release 1.1 and r10 those of release 1.0. The r04 record no longer held after the pin, constraint and grid changes, which moved setup slack and wire length by more than 2%.

RTL freeze
----------

The RTL was frozen at commit 59b2fe0, after r04. The die is 246.24 x 123.12 um
and the core 241.92 x 118.80 um, at 52.05% starting utilization and 54.07%
after routing. From here on an RTL change needs a reason from a report, a
review or a failing test, named in its commit.
