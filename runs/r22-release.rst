r22: release 1.2
================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean clone of
commit b7d126c, standing beside the locked limits so that the lock is
compared, with ``build/`` an empty folder. The run rebuilt everything from
the sources, release 1.1's final DEF included (``make release-base``, whose
hash matched), and took 38 minutes::

    release 1.1: build/release-1.1/6_final.def matches the released hash
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 143 s
    PASS  slack        42 of 42 items passed, 170 s
    PASS  clocks       16 of 16 items passed, 534 s
    PASS  power        6 of 6 items passed, 530 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS frl_bridge: 30 passed; not applicable: antenna, rebuilt, levels, faults
    trunk: trunk/core_clk.txt matches its generator on build/layout/5_1_scan.def
    hold_share: 3554 hold buffers, 298.2 of 6899.4 um2, 4.32 % (limit under 8 %)
    shift-clock-window: PASS, each clock port within 49 ps of the others (ff 49, ss 94)
    gate-proof: PASS, proved and covered
    signoff: command and own checks passed

The record check compared the run's figures with ``runs/signoff.csv`` as
r21 renewed it, and every figure lay within 2%.

The final DEF of the clean clone is the same file, byte for byte, as that of
the closing run r21 (md5 8c074e71), so every figure of r21 holds for this
release and is not repeated here.

Budget against the layout
-------------------------

The plan's budget (``doc/plan.rst``, Core clock tree) was read at the end
of tree building on the clock stage's estimated wires. The same levels on
the final layout, with the flow's extracted parasitics
(``scripts/clock_levels.tcl``):

.. list-table::
   :header-rows: 1

   * - Level
     - Budget SS (ps)
     - Layout SS (ps)
     - Budget FF (ps)
     - Layout FF (ps)
   * - root output
     - 82
     - 80.1
     - 37
     - 36.6
   * - hub output
     - 138
     - 127.9
     - 76
     - 67.6
   * - branch outputs
     - 179 to 205
     - 162.7 to 177.6
     - 103 to 124
     - 90.7 to 101.7
   * - tap outputs
     - 229 to 263
     - 204.1 to 238.2
     - 131 to 160
     - 115.8 to 136.5
   * - registers below the taps, means
     - 286 to 310
     - 256.8 to 280.9
     - 167 to 189
     - 151.0 to 163.7
   * - clock gate outputs
     - 175 to 192
     - 164.8 to 182.9
     - 97 to 105
     - 89.4 to 97.3
   * - registers below the gates, means
     - 297 to 299
     - 282.0 to 286.8
     - 166 to 170
     - 157.7 to 158.5
   * - macro clock pins
     - 277 to 288
     - 245.6 to 267.6
     - 158 to 175
     - 140.2 to 146.4

Extracted wires are faster than the estimate, the more so the longer the
net, so the trunk's levels come 10 to 30 ps earlier at SS while the gated
branches, whose wires are short, move less. That makes the staging registers
the latest sinks (288.2 ps) and u_rb1's clock pin the earliest (245.6 ps),
for 42.6 ps of skew against about 34 ps at the end of tree building. The
means below the taps and gates span 30 ps at SS and 13 ps at FF. The macros' advance on their input
registers came out at 11.2 to 15.6 ps at FF and 14.2 to 26.0 ps at SS, for
a budget of about 15 and 25 ps.

What this release leaves open
-----------------------------

- The other three trees: 8 of their 24 skew and insertion figures are
  worse than release 1.1's by 0.2 to 1.1 ps after routing, although the
  trees have the same cells at the same places (``runs/r19-core-clk-trunk.rst``).
  The gate that they be no worse is missed by that much.
- Clock power 3.87 mW, 24% over release 1.1's 3.11 mW, against the aim of
  10%.
- Below one tap the builder's leaves differ by a level between release
  1.0's and 1.1's placements (``runs/r20-two-placements.rst``).
