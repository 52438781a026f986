r02: scan, clock trees and routing
==================================

The placed database was stitched into 16 chains of 645 flops, with DLLx1
lockup latches at the three domain changes (sdi to core in chain 5, core to
frl and frl to ring in chain 14), then clock trees, repair at SS, TT and FF,
global and detailed routing on M2 to M7, fill and the GDS merge.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS core/sdi/frl/ring (ps)
     - Worst hold FF (ps)
     - Overflow or DRC
     - Cells
   * - placement
     - 196.5 / 905 / 902 / 808
     - not timed
     -
     - 38,725
   * - clock tree
     - 134.4 / 1128 / 1114 / 974
     - 5.8
     -
     - 42,063
   * - global route
     - 149.2 / 1132 / 1129 / 978
     - 8.2
     - 0 overflow
     - 42,716
   * - detailed route, extracted
     - 186.1 / 1143 / 1163 / 960
     - 7.5
     - 0 violations
     - 42,716

Hold buffers take 4.62% of standard-cell area (3,727 cells), against 8%.

The first tree hung the macro clock pins straight on the trunk wires, and one
netlist then read 113.7 ps of core_clk skew at SS. A buffer beside each macro
gave the planned lead of about 20 ps on one netlist and 80.3 ps of skew on the
next. Each macro now has a buffer of its own next to the tree, with its lead
capped at 30 ps at SS. Skew is 69.1, 46.3 and 33.6 ps at SS, TT and FF, and
insertion 280.5, 198.0 and 152.4 ps. The cost is that the macros lead their
input registers at FF by only -14 to +9 ps instead of 20 ps, so their inputs
take more delay cells than the plan estimated. Hold still fits the budget.

The flow constraints set scan_in against core_clk's edge at 0 ps rather than
the mean clock arrival, which cost 161 hold buffers on the scan_in paths.
This is left as it is.
