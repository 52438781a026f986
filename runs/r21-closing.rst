r21: closing run of release 1.2
===============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working checkout at
commit 60f206b, with the layout of the written core_clk trunk (runs r19 and
r20), gave SIGNOFF PASS with 29 checks, the frozen check against release
1.1's final DEF included (0 changes to ports, logic, pins, pin order and
outline), and every one of the project's own checks passed::

    PASS  frozen       5 of 5 items passed, 177 s
    PASS  slack        42 of 42 items passed, 167 s
    PASS  clocks       16 of 16 items passed, 544 s
    PASS  power        6 of 6 items passed, 686 s
    SIGNOFF PASS frl_bridge: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: command and own checks passed

``--record`` renewed ``runs/signoff.csv``, because hold slack and wire
length moved by more than 2% of the bars:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r15)
     - This run
   * - setup_slack_ns
     - 0.166643
     - 0.167133
   * - hold_slack_ns
     - 0.002913
     - 0.00739
   * - cell_area_um2
     - 6,860.91
     - 6,899.37
   * - power_mw
     - 48.8805
     - 49.5851
   * - wire_length_um
     - 306,509
     - 309,396

Worst paths
-----------

``scripts/worst_paths.tcl`` on the routed netlist with sign-off's own
parasitics of this run:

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
     - the pacing decision, which the architecture closes in one cycle;
       core control's tap stays a little earlier than the packer's gate
   * - hold, func, FF
     - 7.4
     - sdi_rx1_data[13] to g_ingress[1].u_ingress.port_data[13]
     - the SDI inputs' 0 ps minimum input delay, padded to the ECO
       stage's 5 ps aim
   * - hold, func, FF
     - 8.3
     - u_packer.merged_block_start to u_packer.u_enc1.char_out[0] (SI)
     - a scan link inside the packer, padded to the same aim
   * - hold, shift, FF
     - 7.9
     - g_ingress[3] FIFO storage[6][85] to storage[4][86] (SI)
     - a scan link in the sdi_clk domain

Own figures
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-tree`` (flow's parasitics)
     - core_clk 42.6 / 29.7 / 24.9 ps skew and 288.2 / 207.6 / 165.1 ps
       insertion at SS / TT / FF; the other domains in
       ``runs/r19-core-clk-trunk.rst``
   * - ``make hold-share``
     - 3,554 hold buffers, 298.2 of 6,899.4 um2, 4.32%
   * - ``make slvt-share``
     - 109 of 43,126, 0.25%
   * - ``make shift-clock-window``
     - 49 ps (ff 49, ss 94) on the flow's parasitics; 51 ps at FF and
       96 ps at SS with sign-off's (``WINDOW_SPEF`` set to this run's
       ``parasitics/FF.spef`` and ``SS.spef``)
   * - ``make handoff-check``
     - 12 sessions passed, within 6.0 ps of sign-off's setup and 0.9 ps
       of its hold
   * - ``make latency``, ``make latency-routed``
     - 9 cycles, spread 0.83 frl_clk cycles
   * - ``make gate-proof``
     - proved and covered
   * - ``make trunk-check``, ``make spares-check``, ``make check-spares``
     - passed

Clock power at the workload is 3.87 mW (sign-off power, typical corner),
against 3.11 mW for release 1.1, which ``signoff run --only power`` gave
on release 1.1's layout rebuilt from commit 8c58e25 by
``make release-base``. The aim of at most 10% over that is missed
(``runs/r19-core-clk-trunk.rst``).
