r39: the revision's core_clk trunk at the clock stage
=====================================================

The revision moves 3,584 of the 4,588 ungated core_clk registers behind
20 bank gates and puts a gate at each macro's clock pin. Release 1.2's trunk
hangs every ungated register from root, hub, branch and tap, and each of
its two gates from a tap of its own off the root. The plan asked for bank
gates on gate taps of their own off the root or hub, with delay cells. This
run tried trunk shapes on the revision's scan-stage layout
(``build/lp/layout/5_1_scan``, one placement for every trial) and kept the
one that balanced the gated registers with the rest.

Each trial regenerated ``trunk/lp/core_clk.txt`` (``make GRADE=lp trunk``),
ran the clock stage (``make GRADE=lp cts``, tree, setup and hold repair on
estimated wires) and measured the tree with ``scripts/clock_levels.tcl`` at
SS on the stage's DEF, with clock wires estimated on M5 as the stage
estimates them. On the same estimate release 1.2's clock stage reads 33.8 ps
of skew and 310.6 ps of insertion; its final layout reads 42.6 and 288.2 ps.

.. list-table:: Trials at the clock stage, SS, estimated wires
   :header-rows: 1

   * - Trial
     - Skew
     - Insertion
     - Hold buffers
     - What bound it
   * - one BUFx8 gate tap a region off the hub (channel A, channel B, lanes)
     - 114 ps
     - 378 ps
     - 5.64%
     - channel A's tap drove 8 gates over 132 um of wire (75 ps); the lane
       gates' leaves took 100 ps
   * - five BUFx16f gate taps off the root
     - 102
     - 365
     - 7.14%
     - the root's net grew to 214 um, and every branch came 20 ps later
   * - four gate taps off the hub near their gates, the lanes' off the root
     - 129
     - 400
     - 5.83%
     - 200 um more wire on the hub's net: the west branch's input went
       from 182 to 219 ps
   * - a BUFx24 gate trunk off the root for the west taps
     - 77
     - 357
     - 6.55%
     - the root's net again
   * - gates on the branch of their nearest register tap
     - 94
     - 347
     - 4.78%
     - west_a drove 3 taps, 11 gates and 2 macro gates
   * - gates on three west branches by seed, small taps delayed (kept)
     - 59
     - 336
     - 5.04%
     - the registers on tap b_north, and the deskew gates

A bank gate below a branch stands where a register tap would: the gate is
about as fast as a tap, and the leaves that the tree builder hangs below it
(a root buffer and one level, about 75 ps at SS) take about as long as a tap
and its leaves. Fed from gate taps of their own, the gates came one level
later than the registers. The lane storage's four gates drive 576 registers
each, whose leaves take 100 ps, so they keep a tap of their own off the root
with one BUFx4 ahead of it. The taps left with 10 to 17 registers (west of
channel A, east of the staging macros) get delay buffers. The macro gates
take the trunk's macro buffers' places with the same delay cells.

Result
------

The revision's netlist changed after this run (r40: the packed arrays), and
the placer then spread the deskew registers differently. The kept shape
put eleven gates on one branch there (105 and 391 ps at the clock stage),
so the west taps and gates now go to the nearest of three west branch
seeds, and a gate whose registers spread more than 25 um hangs from the hub
(78 and 361 ps at the clock stage; 56.5 and 313.2 ps on the final layout).
The first shape's result is kept below for the record.


Kept in ``scripts/trunk_list.tcl`` (commit 715ed92), which now sorts the
gates on core_clk into kinds and stops unless it finds release 1.2's set
(packer and staging, six macro pins on buffers) or the revision's (also six
macro gates, eight deskew, eight raster and four lane gates). The check was
seen failing on the revision's first netlist, whose wrapper holds each cell
one scope lower (``Error: ... clock gate
u_staging.u_clock_gate.g_x1.u_icg is of no known kind``), and its patterns
now allow that scope. Release 1.2's
and the grade's lists regenerate unchanged, and their final DEFs rebuild to
their hashes (0d64b3e0..., af9f9a71...). On the kept trial the macro leads
were 19 to 34 ps at SS and 9 to 23 ps at FF. The final figures are in r40.

Not tried: stronger cells for the bank gates, which might take the tree
builder's root buffer below each gate away; a gate trunk that also feeds the
west branches.
