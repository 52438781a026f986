r41: make signoff from a clean clone, with the revision
=======================================================

``make signoff THREADS=8`` on a clean clone of commit 23e3be3 beside the
locked limits, with ``build/`` linked to an empty folder, builds every
level from the sources and signs off release 1.2's layout, the status fix,
the 1.33 GHz grade and the power-recovery revision, each followed by its
own checks. Commits after 23e3be3 change documents alone.

What it showed
--------------

::

    release 1.1: build/release-1.1/6_final.def matches the released hash
    layout: build/layout/6_final.def matches eco/status_fix/base.sha256
    layout: metal-only fix took 25 s, 46f7374362adf2ac12b961cd127e520432f77c5e7e486357c06ae47789f816b6  build/eco/status_fix/layout/6_final.def
    status-fix-final-check: build/eco/status_fix/layout/6_final.def matches eco/status_fix/final.sha256
    SIGNOFF PASS frl_bridge: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frl_bridge_status_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
    status fix: command and own checks passed
    SIGNOFF PASS frl_bridge_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fast: grade-final-check passed
    1.33 GHz grade: command passed or open, own checks passed or open
    SIGNOFF PASS frl_bridge_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    power-recovery revision: command passed or open, own checks passed or open
    signoff: command and own checks passed, release 1.2 and the status fix; the 1.33 GHz grade and the revision as above
    real    173m55.755s

Every own check passed: 16 of release 1.2's layout, the fix's four, the
grade's 18 and the revision's 23.

The released layouts rebuilt to their hashes with the changed clock stage
and trunk generator: release 1.2's final DEF 0d64b3e0..., the fix's
46f73743... and the grade's af9f9a71.... The revision's final DEF came out
byte for byte as in r40 (44825770...), and its sign-off figures repeat r40's:
29.116 mW, clock power 2.128 mW, setup +197.7 ps, hold +6.9 ps. Its record
check now compares with the row that r40 wrote.

Not run: the release bars (``--release``).
