r30: release 1.3, both configurations from a clean checkout
===========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of
commit 031b670 beside the locked limits, with an empty build folder. The
run built release 1.2's layout from the sources, rebuilt release 1.1's
final DEF from its commit for the frozen check, made the status fix on
release 1.2's database, wrote both sets of hand-off views, and then ran the
sign-off command and the project's own checks on each configuration. It
took 66.5 minutes.

::

    release 1.1: build/release-1.1/6_final.def matches the released hash
    layout: build/layout/6_final.def matches eco/status_fix/base.sha256
    eco: 43976 other nets match build/layout/6_final.def exactly
    eco: layers changed: M1 V1 M2 V2 M3
    layout: metal-only fix took 24 s, 46f7374362adf2ac12b961cd127e520432f77c5e7e486357c06ae47789f816b6  build/eco/status_fix/layout/6_final.def
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS frl_bridge: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS frl_bridge_status_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
    status-fix-checks: PASS, 8 checks
    status-fix-abstract-check: PASS, LEF, pin and spare files as in build/layout
    signoff: command and own checks passed, release 1.2 and the status fix

Release 1.2's final DEF came out byte for byte as released (md5 5e1220d3,
the hash that the fix checks), and the fix's DEF as in the working tree
(r28, r29). Both configurations passed with the lock, the record against
``runs/signoff.csv`` and the frozen check: release 1.2's layout against
release 1.1 with 0 changes, the fix against release 1.2 with only the 541
listed registers changed, no cell added, removed, moved or resized, 7 nets
rerouted and V3 to Pad unchanged.

Every one of the project's own checks passed on release 1.2's layout (the
floorplan, spares, trunk, bump points, clock trees, SLVT and hold shares,
latency and xcheck on RTL and routed netlist, scan shift, shift clock
window, hand-off views and the staging gate proof) and on the fix (SLVT and
hold shares, spares with the used list, clock trees equal to release 1.2's,
shift clock window 52 ps, scan shift, xcheck, line delay and latency on the
routed netlist, the abstract and pin files, hand-off views within 6.0 ps of
sign-off's setup slack and 0.9 ps of its hold slack).

The main figures of both configurations are those of r26 and r29: setup
+167.1 ps at SS, hold +7.2 ps at FF, 49.59 mW, 1.74% VDD drop, 4.32% hold
buffers, 0.27% SLVT.

CI (``.ci/run`` on a clean clone of 031b670, with an empty HOME, run
beside this release run) passed in 8 min 43 s with the function checks of
both configurations: ``ci: 8 passed, 0 failed``.
Alone on the machine, CI on a clean clone of 6fa2b84, which adds only
documents, passed in 9 min 11 s, against 7 min 5 s before the fix's
function checks joined it.
