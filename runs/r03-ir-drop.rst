r03: static IR drop and the bump points
=======================================

The first whole sign-off on the routed layout fed the grid from bump rows at
a 50 um pitch, each bump at three points along its M9 strap, with the rows
placed at fixed heights (VDD at 24 and 74 um, VSS at 49 and 99 um)::

    fail drop/VDD: 3.0259 % (at most 2), 21.2 mV at u_stage0.u_macro (183.593, 97.632)
    fail drop/VSS: 5.8209 % (at most 2), 40.7 mV at u_stage1.u_macro (183.593, 25.248)

The voltage map showed a drop of 25 mV on VSS even beside the bumps, rising
only to 41 mV at the worst point. Most of the drop was therefore in the first
few micrometres from each feed point: M9 is thin, and the VSS rows lay 10 um
along M9 from the nearest VSS M8 strap, so every path paid that length of
M9. The VDD rows lay 9 um from theirs.

The rows were moved onto the rails' own M8 straps (every other strap, 50 um
apart, the two rails staggered), and each bump now feeds its M9 strap at the
M8 crossing and at two points across its 16 um pad. The grid itself did not
change.

.. list-table::
   :header-rows: 1

   * - Bump rows
     - VDD drop
     - VSS drop
   * - fixed heights
     - 3.03%
     - 5.82%
   * - on the M8 straps
     - 1.95%
     - 1.76%

Power at the workload is 48.9 mW, of which the six macros' 3 mW each and
their Liberty power make 36.0 mW. The macro figures rest on the fakeram's
typical-only model, so power and drop are estimates. VDD meets the 2% limit
with little margin: a wider M9 strap would be the next step if the power
grows.
