r26: release 1.2
================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean clone of
commit a7ced5d, standing beside the locked limits so that the lock is
compared, with ``build/`` an empty folder. The run rebuilt everything from
the sources, release 1.1's final DEF included (``make release-base``, whose
hash matched), and took 44 minutes::

    release 1.1: build/release-1.1/6_final.def matches the released hash
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 145 s
    PASS  slack        42 of 42 items passed, 149 s
    PASS  clocks       16 of 16 items passed, 482 s
    PASS  power        6 of 6 items passed, 557 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS frl_bridge: 30 passed; not applicable: antenna, rebuilt, levels, faults
    trunk: trunk/core_clk.txt matches its generator on build/layout/5_1_scan.def
    hold_share: 3554 hold buffers, 298.2 of 6899.6 um2, 4.32 % (limit under 8 %)
    shift-clock-window: PASS, each clock port within 52 ps of the others (ff 52, ss 104)
    gate-proof: PASS, proved and covered
    signoff: command and own checks passed

The final DEF of the clean clone is the same file, byte for byte, as that of
the closing run r25 (md5 5e1220d3), so every figure of r25
(``runs/r25-closing.rst``) holds for this release. The record check compared
the run's figures with ``runs/signoff.csv`` as r25 renewed it.

This release replaces release run r22 (commit b7d126c). The two layouts
differ only in the 15 buffers of the sdi_clk, frl_clk and ring_clk trees
that the leaf balance changed and in the wires of 11 of their output nets;
the core_clk tree, setup slack, cell count and power are as in r22.

Clock trees against release 1.1
-------------------------------

``make clock-tree`` on the final layout with the flow's parasitics, release
1.1's figures from its rebuilt layout (r16) in brackets. Every one of the
24 figures of the other three trees is at or under release 1.1's.

.. list-table:: ps, SS / TT / FF
   :header-rows: 1

   * - Clock
     - Skew
     - Insertion
   * - core_clk
     - 42.6 / 29.7 / 24.9 (79.1 / 58.3 / 46.5)
     - 288.2 / 207.6 / 165.1 (330.0 / 233.9 / 181.1)
   * - sdi_clk
     - 8.2 / 7.0 / 10.8 (15.1 / 8.2 / 11.0)
     - 195.7 / 139.7 / 111.9 (205.9 / 143.8 / 113.4)
   * - frl_clk
     - 1.8 / 1.9 / 2.1 (5.2 / 2.7 / 2.2)
     - 161.2 / 113.8 / 88.2 (172.0 / 119.2 / 90.7)
   * - ring_clk
     - 3.0 / 3.2 / 3.3 (3.1 / 3.2 / 3.4)
     - 170.3 / 122.1 / 95.7 (190.8 / 134.6 / 103.4)

Worst paths
-----------

``scripts/worst_paths.tcl`` on the routed netlist with sign-off's own
parasitics (r25, the same layout):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Path
     - What limits it
   * - setup, func, SS
     - 167.1
     - u_packer.merged_block_start to u_packer.u_enc0.scrambler[0]
     - the 16b/18b encoder's scrambler update, logic depth in one cycle
   * - setup, func, SS
     - 174.8
     - u_control.threshold[1] to u_packer.hold_full
     - the pacing decision, which the architecture closes in one cycle
   * - hold, func, FF
     - 7.2
     - sdi_rx1_data[13] to g_ingress[1].u_ingress.port_data[13]
     - the SDI inputs' 0 ps minimum input delay, padded to the ECO
       stage's 5 ps aim; the balanced sdi_clk tree moved it by 0.2 ps
   * - hold, func, FF
     - 8.3
     - u_packer.merged_block_start to u_packer.u_enc1.char_out[0] (SI)
     - a scan link inside the packer, padded to the same aim
   * - hold, shift, FF
     - 8.1
     - g_ingress[3] port_data[55] to port_data[27] (SI)
     - a scan link in the sdi_clk domain

Not run: the flow's own trial stages of ``runs/r24-leaf-balance.rst`` were
not signed off on their own; only this layout was.
