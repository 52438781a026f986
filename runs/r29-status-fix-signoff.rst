r29: sign-off of the status fix, with --record
=============================================

``make status-fix-signoff-run SIGNOFF_FLAGS=--record THREADS=8`` in the
working tree at commit 48e27b9 (the route script as committed in
b4baa20), on the fix of ``runs/r28-status-fix-route.rst``. It ran the sign-off
command on ``signoff/frl_bridge_status_fix.toml`` and then the project's own
checks of the fix, in 20 minutes.

::

    PASS  frozen       23 of 23 items passed, 148 s
            note: logic: frozen.except allows 541 changes
    PASS  equiv        6 of 6 items passed, 171 s
    PASS  gatesim      24 of 24 items passed, 574 s
    PASS  rtl          6 of 6 items passed, 590 s
    PASS  drc          3 of 3 items passed, 657 s
    PASS  mutants      2 of 2 items passed, 720 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS frl_bridge_status_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check held ports, logic (but the 541 listed registers), pins,
pin order, outline, placement, base layers, the clock tree and every layer
from V3 to Pad unchanged, and found no listed name without a change. The
goals: 0 cells added, removed, moved or resized, 7 nets rerouted of the 7
that the route logs as unrouted. gatesim ran the bench with the test patch
on the synthesized and the routed netlist of the fix.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r26)
     - Fix (r29)
   * - setup slack, SS
     - +167.1 ps
     - +167.1 ps
   * - hold slack, worst
     - +7.2 ps (FF, func)
     - +7.2 ps (FF, func)
   * - power at the workload
     - 49.59 mW
     - 49.59 mW
   * - static drop VDD, VSS
     - 1.74%, 1.49%
     - 1.74%, 1.49%
   * - wire length
     - 309,392 um
     - 309,450 um
   * - coverage, mutants
     - 99.70/99.12%, 26 of 30, 19 of 20
     - the same, the same five survivors

The project's checks of the fix all passed: SLVT 0.27% (117 cells), hold
buffers 4.32% (3,554, 298.2 um2), spares with the 6 used pins of
``eco/status_fix/spares_used.txt`` on their nets and every other spare
tied and unloaded, clock trees equal to release 1.2's at every corner
(ring_clk's earliest arrival at TT prints 119.0 against 118.9 ps, see r28),
shift clock window 52 ps, scan shift through 16 chains, xcheck, line delay
spread 0.83 frl_clk cycles and latency 9 core cycles on the routed netlist.
The hand-off views of the fix read within 6.0 ps of sign-off's setup slack
and 0.9 ps of its hold slack, and its LEF, pin and spare files equal
release 1.2's (the LEF lists the supply pins first, since the fix's
database is read from DEF).

``runs/signoff.csv`` now holds the fix's figures under
``frl_bridge_status_fix``.
