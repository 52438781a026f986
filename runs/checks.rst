Own checks seen to fail
=======================

Each of the project's own check scripts was run once on a bad input and
failed, so that a pass means something. The bad inputs were scratch copies
outside the repository.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``make latency``
     - lane FIFO write delayed by two cycles
     - ``FAIL latency 11 over 10``
   * - ``make latency``
     - every lane FIFO write blocked
     - ``FAIL no group measured``
   * - ``make line-delay-routed``
     - SDI lines of 1,040 word times instead of 1,100, so the backlog
       grows by about 30 frl_clk cycles a line
     - ``FAIL spread 115.49 over 8.00 frl_clk cycles (+-4)``
   * - ``make line-delay-routed``
     - link 2 without valid words in line 105
     - ``FAIL line 105 started on 3 of 4 links``
   * - ``make line-delay-routed``
     - a bench that ignores the marker of line pair 106
     - ``FAIL line pair 106 missing on the FRL lanes``
   * - ``make xcheck``
     - ring node output registers without reset
     - ``FAIL ring_tx_data is 0000000xx at 160.0 ns``
   * - ``make xcheck-routed``
     - the routed netlist itself (scan_out)
     - ``FAIL, 6020 unknown samples or errors``
   * - ``make slvt-share``
     - a small placed block with every cell turned SLVT
     - ``334 SLVT of 334 placed cells, 100.00 %``, FAIL
   * - ``make hold-share``
     - a small block repaired with 150 ps of hold uncertainty
     - ``93 hold buffers ... 14.85 %``, FAIL
   * - ``make hold-share``
     - a layout before hold repair
     - ``0 hold buffers found``, FAIL
   * - ``make clock-tree``
     - six delay cells before one clock pin
     - ``skew 496.4 ps over 80 ps``, FAIL
   * - ``make clock-tree``
     - a placed DEF with no tree
     - ``no clock tree: core_clk drives 4595 clock pins directly``
   * - ``make unit-spread``
     - a copy of the release DEF with link 2's FIFO storage renamed, a
       missing SPEF, the globally routed DEF of the release, and the release
       SPEF without one leaf net of the sdi_clk tree
     - ``FAIL, no storage register of link 2``, ``FAIL, CHECK_SPEF
       /nonexistent does not exist``, ``FAIL, _29795_ has no routed wire``
       and ``FAIL, 1 sdi_clk tree nets have no parasitics in the SPEF``,
       exit 1
   * - ``make check-spares``
     - the final DEF with spare_g00_inv_0 moved one site east
     - ``FAIL spare_g00_inv_0: at 16.794 13.770, listed 16.740 13.770``,
       exit 1
   * - ``make check-spares``
     - the final DEF with the output of spare_g00_nand2_0 on net _00009_
     - ``FAIL spare_g00_nand2_0/Y drives 3 pins (_38247_)``, exit 1
   * - ``make spares-check``
     - spares/spares.txt with one spare renamed
     - ``spares/spares.txt differs from its generator``, exit 1
   * - ``make check-floorplan``
     - u_rb1 turned to R0, u_stage1 moved, one SDI pin on the east edge, a
       synchronizer flop renamed
     - seven ``FAIL`` lines, exit 1
   * - ``make check-floorplan``
     - the placed DEF with frl_tx1_data[4] and frl_tx1_data[5] swapped
     - ``FAIL east edge out of the written order at 2 places``, both pins
       off their written position, exit 1
   * - ``make scan-shift``
     - a wrong chain length
     - bits missing at scan_out, FAIL
   * - ``make handoff-check``
     - a copy of the hand-off views without frl_bridge.lef, then with the
       GDS, the netlist or the SPEF cut short
     - ``frl_bridge.lef is missing or empty``, ``does not end with its
       ENDLIB record``, ``syntax error`` at the cut, and ``199 loaded nets
       without parasitics`` for a SPEF cut between nets, FAIL
   * - ``make handoff-check``
     - a copy with scan_en renamed in the SDC, one exception without its
       reason, and the FF timing model under the SS name
     - ``constraints printed 3 warnings or errors``, ``1 exceptions ... have
       no reason``, ``frl_bridge_ss.lib has 0 ports``, FAIL
   * - ``make shift-clock-window``
     - a missing SPEF, then a SPEF with every tenth net removed
     - ``FAIL, CHECK_SPEF /nonexistent does not exist`` and ``FAIL, 4365
       loaded nets have no parasitics in the SPEF``
   * - ``make shift-clock-window``
     - a garbled line and a missing rule line in the window files
     - ``FAIL, unread line in .../ff.window`` and ``FAIL, no complete
       window at ss``
   * - ``make shift-clock-window``
     - a copy of the script with every window edge 2 ps too wide
     - every edge ``DISAGREES``, then ``FAIL, the shifted timing disagrees
       with the computed edges at ff``
   * - ``make eco``
     - a 5 ps clock slew limit added to a copy of the shift constraints, and
       the violation count of the reports misread on purpose
     - ``the ECO left misses: slew`` after three rounds with no database
       left, and ``max slew: the timer counts 10935 violations, the reports
       0``
   * - ``make power-sources-check``
     - bump points edited by 0.5 um
     - ``signoff/frl_bridge.power.toml is stale``
   * - ``python3 model/frl_model.py selftest``
     - nine single-constant faults (generator, taps, rounding, order)
     - each exited 1
   * - ``make ci-place``
     - an SDC naming a missing port, and the grid without its macro straps
     - stopped at the floorplan, and at the grid check (``6 block pins cut off``)
   * - ``make gate-proof``
     - a copy of staging whose packet_data loads without its
       ``if (packet_capture)`` term, then sby taken off the search path
     - ``Assert failed in staging_gate_check: staging_gate_check.sv:77``
       (packet_data, step 3), ``gate-proof: FAIL, prove task did not
       pass``, and ``gate-proof: FAIL, sby is not installed``
   * - ``make trunk-check``
     - ``trunk/core_clk.txt`` with the hub moved from x 146 to 150 um
     - ``trunk: trunk/core_clk.txt differs from its generator, regenerate
       it``
   * - ``scripts/clock_levels.tcl``
     - the scan-stage DEF, before the tree, and a clock name that no port
       has
     - ``clock_levels: FAIL, no tree: the core_clk port drives 4594 sinks
       directly`` and ``clock_levels: FAIL, no port net nosuch``
   * - ``make clock-swing``
     - the clock stage of release 1.1, whose tree moves between the two
       placements
     - ``clock_swing: FAIL, over 5 ps apart: skew ps, insertion ps``
       (``runs/r20-two-placements.rst``)
   * - ``make clock-picture``
     - the final DEF without the core_clk net, and without the net from
       u_rb2's clock buffer to its macro
     - ``clock picture: no net on the core_clk port`` and ``clock picture:
       core_clk does not reach the clk pin of u_rb2.u_macro``

