r11: release 1.0
================

Release 1.0 is commit 92068af. A fresh clone of it, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``: synthesis,
the layout flow with its ECO stage, GDS, the hand-off views, the sign-off
command with the release bars, and then the project's own checks. It took
23 minutes and ended::

    SIGNOFF PASS frl_bridge: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff: command and own checks passed

The command's groups, with their item counts::

    PASS  size 2, structure 7, design 14, coverage 3, equiv 6, placement 4,
          crossings 11, grid 7, parasitics 3, lvs 7, electrical 13, slack 42,
          corners 11, routing 5, macros 11, bench 18, power 6, clocks 16,
          sdc 23, constrained 19, exceptions 3, gatesim 24, rtl 6, ir 2,
          drc 3, mutants 2, goals 3, record 16
    N/A   lock: no locked folder beside the clone, so nothing was compared
    N/A   antenna: the kit has no antenna rules
    N/A   rebuilt, frozen, levels, faults: nothing of the kind is configured

The clone stood in a folder without the lock beside it, so the lock group
did not compare. ``signoff run signoff/frl_bridge.toml --only lock`` on a
clone of the same commit beside the lock passed (2 of 2 items). The record
group compared every figure with ``signoff.csv`` of r10 and passed, and the
routed DEF equals r10's byte for byte, so every figure of r10 holds for the
release::

    figures: bench_raster_mpix_s=2385.2 synth_cells=36303 die_area_um2=30317 core_area_um2=28740
    cell_area_um2=6808.9 wire_length_um=3.1405e+05 power_mw=48.911 period_ns=0.94118
    setup_slack_ns=0.16633 hold_slack_ns=0.008392 timed_endpoints=43437 exceptions=43
    excepted_endpoints=34663 max_delays_ns=41.275

The project's own checks, from the same run::

    check_floorplan: all passed
    clock_tree: PASS at ss, tt, ff (core_clk skew 62.3 ps, insertion 291.0 ps at SS)
    slvt_share: 109 SLVT of 42307 placed cells, 0.26 %
    hold_share: 3733 hold buffers, 315.9 of 6808.9 um2, 4.64 % (limit under 8 %)
    FIGURE read_to_lane_cycles 9                  (RTL and routed netlist)
    FIGURE sdi_to_frl_spread_frl_cycles 0.83      (RTL and routed netlist)
    xcheck: PASS, scan_shift: PASS
    shift-clock-window: PASS, each clock port within 32 ps of the others (ff 32, ss 64)
    handoff-check: PASS, 6 sessions

.. list-table:: Hand-off views against sign-off (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - func SS
     - 160.8
     - 166.3
     - 23.6
     - 23.5
   * - func TT
     - 336.0
     - 337.0
     - 14.2
     - 14.1
   * - func FF
     - 360.5
     - 361.1
     - 8.4
     - 8.4
   * - shift SS
     - 4448.8
     - 4443.0
     - 23.6
     - 23.5
   * - shift TT
     - 4517.3
     - 4513.3
     - 14.2
     - 14.1
   * - shift FF
     - 4557.5
     - 4553.9
     - 8.4
     - 8.4

The shift clock window of this run uses the flow's parasitics (32 ps). With
sign-off's own parasitics the same layout allows 30 ps (r10), which is the
figure that the integration notes give.

The landing checks (``.ci/run``) passed on a clean clone of the same commit
in 7 minutes (``ci: 7 passed, 0 failed``). Figures that rest on the
fakeram's typical-only model (macro paths, power and IR drop) are estimates.
