r06: whole sign-off after the scan fix
======================================

``make signoff`` ran from commit 1328dd1: the flow from the changed scan
stage to GDS and the hand-off views, the sign-off command, and the project's
own checks. The sign-off command's verdict::

    PASS  slack        42 of 42 items passed, 167 s
    PASS  ir           2 of 2 items passed, 734 s
    PASS  mutants      2 of 2 items passed, 897 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_raster_mpix_s=2385.2 synth_cells=36303 die_area_um2=30317
      core_area_um2=28740 cell_area_um2=6822.7 power_mw=48.955 period_ns=0.94118
      setup_slack_ns=0.19059 hold_slack_ns=0.005929
    SIGNOFF PASS frl_bridge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks not applicable and the estimates are as in ``r04-signoff.rst``.
The project's own checks all passed::

    check_floorplan: all passed
    clock_tree: PASS at ss, tt and ff (core_clk skew 67.8 / 45.6 / 34.0 ps,
      insertion 280.0 / 197.7 / 153.1 ps)
    slvt_share: 165 SLVT of 42919 placed cells, 0.38 % (limit 32 %)
    hold_share: 3929 hold buffers, 329.3 of 6822.7 um2, 4.83 % (limit under 8 %)
    latency: 416 groups, 9 to 9 core cycles (limit 10)   (RTL and routed netlist)
    xcheck: PASS                                          (RTL and routed netlist)
    scan_shift: PASS                                      (16 chains)
    signoff: command and own checks passed

The block is signed off with this run. Against r04, setup lost 3.9 ps and
hold 1.1 ps, because the moved registers lengthen 15 scan links.
