r16: release 1.1
================

Release 1.1 is commit 8c58e25. A fresh clone of it, with an empty build
folder and the locked limits beside it, ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``: synthesis, the layout flow with the spares and
the ECO stage, GDS, the hand-off views, release 1.0's final DEF rebuilt from
commit 92068af and checked against its hash, the sign-off command with the
release bars, and then the project's own checks. It took 40 minutes and
ended::

    release 1.0: build/release-1.0/6_final.def matches the released hash
    SIGNOFF PASS frl_bridge: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: command and own checks passed

The command's groups, with their item counts::

    PASS  lock 2, size 2, structure 7, design 14, placement 4, grid 7,
          coverage 3, frozen 6, parasitics 3, electrical 13, slack 42,
          corners 11, crossings 11, equiv 6, lvs 7, bench 18, routing 5,
          clocks 16, constrained 19, sdc 23, exceptions 3, macros 11,
          gatesim 24, rtl 6, power 6, drc 3, ir 2, mutants 2, goals 3,
          record 16
    N/A   antenna: the kit has no antenna rules
    N/A   rebuilt, levels, faults: nothing of the kind is configured

The lock compared all 22 locked files, the RTL among them. The frozen check
found 0 changes to ports, logic, pins, pin order and outline against
release 1.0, with the 78 spare flops excepted. The mutant check caught 26 of
30 and 19 of 20, with survivors 3, 9, 15, 24 and 107. The record group
compared every figure with ``signoff.csv`` of r15 and passed, and the routed
DEF equals r14's and r15's byte for byte::

    figures: bench_raster_mpix_s=2385.2 synth_cells=36303 die_area_um2=30317 core_area_um2=28740
    cell_area_um2=6860.9 wire_length_um=3.0651e+05 power_mw=48.88 period_ns=0.94118
    setup_slack_ns=0.16664 hold_slack_ns=0.002913 timed_endpoints=43437 exceptions=43
    excepted_endpoints=34663 max_delays_ns=41.275

The project's own checks, from the same run::

    check_floorplan: all passed (utilization 51.95 %, 52.24 % with the 897 spare cells)
    spares: spares/spares.txt matches its generator on build/layout/4_place.def
    check_spares: all passed (every register within 27.2 um of a group, bound 30 um)
    clock_tree: PASS at ss, tt, ff (core_clk skew 79.1 ps, insertion 330.0 ps at SS)
    slvt_share: 109 SLVT of 42899 placed cells, 0.25 %
    hold_share: 3429 hold buffers, 287.2 of 6860.9 um2, 4.19 % (limit under 8 %)
    FIGURE read_to_lane_cycles 9                  (RTL and routed netlist)
    FIGURE sdi_to_frl_spread_frl_cycles 0.83      (RTL and routed netlist)
    xcheck: PASS (RTL and routed netlist), scan_shift: PASS
    shift-clock-window: PASS, each clock port within 31 ps of the others (ff 31, ss 70)
    handoff-check: PASS, 6 sessions

.. list-table:: Hand-off views against sign-off (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - func SS
     - 161.3
     - 166.6
     - 13.7
     - 14.0
   * - func TT
     - 338.7
     - 339.3
     - 6.5
     - 6.5
   * - func FF
     - 365.3
     - 365.7
     - 2.6
     - 2.9
   * - shift SS
     - 4416.2
     - 4411.4
     - 21.8
     - 22.7
   * - shift TT
     - 4495.6
     - 4491.6
     - 13.9
     - 11.6
   * - shift FF
     - 4544.0
     - 4540.3
     - 7.9
     - 5.5

The shift clock window of this run uses the flow's parasitics (31 ps). With
sign-off's own parasitics the same layout allows 29 ps (r15), which is the
figure that the integration notes give.

Not run here: the trial metal-only fix (r13), which is not part of a
release. Figures that rest on the fakeram's typical-only model (macro
paths, power and IR drop) are estimates.
