r01: first synthesis and placement
==================================

The whole RTL was synthesized at SS with LVT and SLVT and placed on the
floorplan of ``doc/plan.rst`` with the flow constraints (scan_en and
test_mode free). PIXELS_PER_CYCLE can only be 4, because the quad mapping
supports no other value, so 4 is the only count recorded.

.. list-table::
   :header-rows: 1

   * - PIXELS_PER_CYCLE
     - Synthesized cells
     - Logic cells
     - Flops
     - Placed cells
     - Std-cell area (um2)
   * - 4
     - 36,309
     - 25,955
     - 10,328
     - 38,725
     - 6,439.7

The die is 246.24 x 123.12 um (core 241.92 x 118.80 um) at 52.05% starting
utilization, 3% narrower than the plan's 250 um because the netlist is
smaller than the estimate. The bands were scaled with it.

The first try of the global placement stage stopped on 10,322 untimed
endpoints: every scan flop's SE pin, because scan_en had no input delay. A
set_max_delay alone does not make an endpoint timed in the timer's check, so
the flow constraints now give scan_en and scan_in an input delay against
core_clk and exclude scan_en from hold. test_mode is left to its bound only,
because its loads are timed from the reset synchronizers.

After placement repair::

    worst setup slack core_clk  196.5 ps
    worst setup slack sdi_clk   905.2 ps
    worst setup slack frl_clk   902.3 ps
    worst setup slack ring_clk  808.1 ps
    tns max 0.0
    utilization 52.78 % of a 241.9 x 118.8 um core

Placed timing at SS is met with 21% of the core_clk period to spare, so no
RTL change was needed for timing. The floorplan check passed every item.
