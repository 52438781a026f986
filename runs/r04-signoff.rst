r04: whole sign-off
===================

The sign-off command ran once over the whole block, from the RTL of commit
59b2fe0 and the layout that ``make gds`` builds from it, with ``--record``.
Its verdict::

    PASS  slack        42 of 42 items passed, 144 s
    PASS  clocks       16 of 16 items passed, 596 s
    PASS  ir           2 of 2 items passed, 767 s
    PASS  drc          3 of 3 items passed, 782 s
    PASS  mutants      2 of 2 items passed, 898 s
    figures: bench_raster_mpix_s=2385.2 synth_cells=36303 die_area_um2=30317
      core_area_um2=28740 cell_area_um2=6809.9 power_mw=48.944 period_ns=0.94118
      setup_slack_ns=0.19448 hold_slack_ns=0.007002
    SIGNOFF PASS frl_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks not applicable are a freeze (none is set), antennas (the kit has no
rules), committed views, hardened levels and planted faults (none listed).
DRC ran the flow's deck on 65 of the die's 325 windows, and its 32,857
markers in rules that stock blocks also break are not judged. The fakeram
macros are black boxes in DRC and LVS, and paths that touch them rest on
their typical-only timing view, so those slacks, power and IR drop are
estimates.

The project's own checks then ran on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets
     - passed, 52.05% starting utilization, die 246.24 x 123.12 um
   * - skew and insertion, SS / TT / FF
     - passed, core_clk 69.1 / 46.3 / 33.6 ps skew, 280.5 / 198.0 / 152.4 ps insertion
   * - SLVT share
     - passed, 165 of 42,716 cells (0.39%)
   * - hold-buffer share
     - passed, 3,727 buffers, 314.6 of 6,809.9 um2 (4.62%)
   * - read to lane FIFO write, RTL and routed netlist
     - passed, 9 core cycles
   * - four-state simulation, RTL
     - passed
   * - four-state simulation, routed netlist
     - failed: scan_out unknown after reset
   * - scan shift, 16 chains
     - passed, 1,290 bits through every chain
   * - bump points against the final grid
     - passed

The four-state failure on the routed netlist comes from stitching, not from
the RTL. Each chain ends on a data register that no reset clears, and in
functional mode scan_out shows that register::

    xcheck: FAIL scan_out is 00000xXxx at 102.6 ns
    ERROR: tests/xcheck_tb.sv:128: xcheck: FAIL, 6020 unknown samples or errors

The functional outputs (ring_tx, frl_tx) were known in every sample. The fix
is to end each chain on a register that reset clears, in the stitching
script, which ``r05-scan-out.rst`` records.
