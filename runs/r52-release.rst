r52: release 1.5.1, three configurations from a clean checkout
================================================================

A clean clone of commit a0654ef beside the locked limits, with an empty
build folder. ``signoff lock`` passed in the clone. ``make sources
lp-sources`` wrote the patched copies first. The three layouts and release
1.1's final DEF were then built side by side, as four make processes
(``make gds handoff``, ``make GRADE=fast gds handoff`` and ``make GRADE=lp
gds handoff``, each told that the patched copies are up to date, and ``make
release-base``), which took 1,715 s. ``make signoff THREADS=8
SIGNOFF_FLAGS=--release FAST_SIGNOFF_FLAGS=--release
LP_SIGNOFF_FLAGS=--release`` then found every stage up to date by content,
wrote the hand-off views again and ran the sign-off command and the own
checks of each configuration in turn. The whole run took 7,944 s (2 h
12 min) and ended with exit status 0. CI ran on a clean clone of commit
3c83ae5 beside it for its first 14 minutes.

::

    release 1.1: build/release-1.1/6_final.def matches the released hash
    SIGNOFF PASS frl_bridge: 30 passed; not applicable: antenna, rebuilt, levels, faults
    grade-final-check: build/layout/6_final.def matches eco/deskew_fix/main.sha256
    SIGNOFF PASS frl_bridge_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    grade-final-check: build/fast/layout/6_final.def matches eco/deskew_fix/fast.sha256
    1.33 GHz grade: command passed or open, own checks passed or open
    SIGNOFF PASS frl_bridge_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    grade-final-check: build/lp/layout/6_final.def matches eco/deskew_fix/lp.sha256
    power-recovery revision: command passed or open, own checks passed or open
    signoff: command and own checks passed, the 1.0625 GHz block; the 1.33 GHz grade and the revision as above

The record check passed in all three (16 of 16 items each), so every
figure recorded in r51 held within its tolerance, and each layout rebuilt
to the final DEF hash of r51. The frozen checks passed: the block's ports,
pins, pin order and outline against release 1.1's rebuilt DEF, and the
grade's and the revision's against the block's. Every own check passed:
the block's 17, the grade's 18 and the revision's 24. No item failed or
was open, so there is no pending list.

The mutant check drew the same mutants as in r51. The block and the grade
caught 26 of 30 and 18 of 20 (survivors 3, 9, 15, 24, 105 and 109). The
revision caught 27 of 30 and 19 of 20, with 16 and 92 proved equivalent;
its survivors are 3, 9, 24 and 107, and 110, the twin of 108, is now caught
by the case added for it.

CI on the clean clone of 3c83ae5 (``.ci/run`` with an empty HOME) passed
its four chains in 834 s, the release run's layouts beside it::

    ci: ci-chain-function ended after 352 s
    ci: ci-chain-main ended after 469 s
    ci: ci-chain-fast ended after 773 s
    ci: ci-chain-lp ended after 833 s
    ci: 4 passed, 0 failed, 833 s

On a clean clone of 8b90e72, which records this run and changes only
documents after 3c83ae5, CI passed alone in 744 s (chains ended after 289,
363, 662 and 744 s).

Not run: the status fix's metal-only change, which leaves the build and
runs at commit ebc814c.
