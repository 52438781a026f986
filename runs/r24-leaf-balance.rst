r24: a leaf balance for the sdi_clk, frl_clk and ring_clk trees
=================================================================

Release 1.2 (commit b7d126c) left 8 of the 24 figures of the other three
trees worse than release 1.1's, by 0.2 to 1.1 ps, through the wires alone
(``runs/r23-other-trees.rst``). These runs looked for a change that brings
every figure to 1.1's or below. They ran on copies of the flow's stages,
from release 1.2's scan-stage or ECO-stage database, and the figures are
those of ``scripts/clock_levels.tcl`` on the final layout with the flow's
parasitics, which equal ``make clock-tree``'s.

.. list-table:: Skew / insertion in ps at SS, TT and FF; release 1.1 (run r16) last
   :header-rows: 1

   * - Design
     - sdi_clk skew
     - sdi_clk insertion
     - frl_clk skew
     - ring_clk skew
   * - release 1.2 (r21)
     - 14.1 / 8.4 / 11.4
     - 206.3 / 144.9 / 114.5
     - 5.7 / 3.2 / 2.7
     - 3.0 / 3.2 / 3.3
   * - one builder call a tree
     - 9.9 / 8.4 / 8.7
     - 210.1 / 149.1 / 116.0
     - 5.3 / 3.4 / 3.2
     - 8.9 / 6.5 / 6.1
   * - sdi_clk alone, then frl_clk and ring_clk
     - 10.4 / 8.3 / 8.7
     - 210.9 / 149.1 / 115.9
     - 5.4 / 3.5 / 2.9
     - 3.4 / 3.2 / 3.4
   * - root buffers moved to their pins
     - 13.9 / 8.6 / 11.1
     - 204.5 / 145.1 / 115.6
     - 6.6 / 5.5 / 4.3
     - 3.1 / 3.3 / 3.5
   * - light leaves resized in the clock stage
     - 11.3 / 8.9 / 11.5
     - 206.4 / 145.5 / 114.6
     - 2.6 / 2.2 / 2.1
     - 3.0 / 3.2 / 3.3
   * - the same, with the sdi_clk root and north-east nets at double width
       on M5 to M7
     - 10.8 / 7.5 / 11.2
     - 207.4 / 145.4 / 114.8
     - 2.6 / 2.1 / 2.1
     - 2.9 / 3.2 / 3.4
   * - release 1.1 (r16)
     - 15.1 / 8.2 / 11.0
     - 205.9 / 143.8 / 113.4
     - 5.2 / 2.7 / 2.2
     - 3.1 / 3.2 / 3.4

Causes found
------------

Each tree has leaves that drive one to three registers: the lockup latch
between sdi_clk and core_clk, the frl_clk lockup latch and the three
frl_clk reset synchronizer stages at x = 121 um. The builder gives them the
size of a loaded leaf, so their registers come 5 to 14 ps early at SS and
set the skew there. Resized by hand on the routed wires (frl_clk leaf 0 to
BUFx4, leaf 8 to RVT BUFx3, sdi_clk leaf 71 to BUFx5), frl_clk fell to
2.6 / 2.2 / 2.1 ps, but sdi_clk kept its TT and FF skew. A rule in the
clock stage that sized them on the estimated wires chose the fastest SLVT
buffer for the sdi_clk latch, 13.4 ps off the mean, because the estimate
misplaces the long north-east branch; it was dropped.

sdi_clk's north-east branch (clkbuf_2_3, 24 leaves over 156 um) is late at
TT and FF by its wire (52 ps of wire on its latest path at FF against 31 ps
on the earliest), and early at SS, where cells dominate. Double width on
M5 to M7 for its two long nets left that wire delay as it was (11.8 and
15.0 ps at FF), and moving the root buffers to the pins unbalanced the
first level (frl_clk skew 4.3 to 6.6 ps). Separate builder calls gave
other trees, with SLVT buffers and 3 to 5 ps more sdi_clk insertion.

A leaf balance after the ECO stage
----------------------------------

The kept design balances the routed trees by changing single buffers, as
``doc/plan.rst`` (Other clock trees) describes. Its first forms failed in
ways that shaped the last:

* Changes chosen on the routed wires and then routed with the incremental
  global router read 0.2 to 1.1 ps worse than chosen: the router takes the
  wires off every net of a changed cell, so the nets above the changed
  leaves, each with 20 to 30 siblings, were routed again. After a pass of
  flavour changes alone, nine clock nets were left without wires. The
  stage therefore leaves the global router out, keeps each changed cell in
  place, and routes only the nets on pins whose vias no longer land.
* Without a slew limit the balance took BUFx4f for a leaf of 39 registers.
  It now keeps every net within 60 ps at SS or within the slew it had.
* A single change cannot move the earliest arrival where many leaves share
  it, so the score also counts how far leaves reach into the last half
  picosecond at either end, and pairs are tried where no single change
  gains.
* Sizes whose output net is routed again still read up to 0.5 ps off for
  ring_clk, whose start already met release 1.1. One tree a run, with the
  exact result kept aside and taken where the routed one scores worse,
  leaves each tree no worse than it came.

On release 1.2's ECO-stage database the three runs kept 11 changes for
sdi_clk and 6 for frl_clk after routing, and 2 exact changes for ring_clk:

.. list-table:: Final layout, ps, SS / TT / FF
   :header-rows: 1

   * - Clock
     - Skew
     - Skew 1.1
     - Insertion
     - Insertion 1.1
   * - sdi_clk
     - 8.2 / 7.0 / 10.8
     - 15.1 / 8.2 / 11.0
     - 195.7 / 139.7 / 111.9
     - 205.9 / 143.8 / 113.4
   * - frl_clk
     - 1.8 / 1.9 / 2.1
     - 5.2 / 2.7 / 2.2
     - 161.2 / 113.8 / 88.2
     - 172.0 / 119.2 / 90.7
   * - ring_clk
     - 3.0 / 3.2 / 3.3
     - 3.1 / 3.2 / 3.4
     - 170.3 / 122.1 / 95.7
     - 190.8 / 134.6 / 103.4

core_clk kept 42.6 / 29.7 / 24.9 ps and 288.2 / 207.6 / 165.1 ps, and the
worst hold at FF was +7.0 ps (sdi_clk), +8.3 ps (core_clk), +8.1 ps
(ring_clk) and +11.8 ps (frl_clk) on the flow's extraction. The margins
under release 1.1 are small at frl_clk FF (0.05 ps) and ring_clk TT
(0.04 ps); the flow repeats exactly at its fixed thread count, so the
release run gives the same figures. Not checked on these copies: sign-off;
that is run r25.
