r23: the sdi_clk, frl_clk and ring_clk trees against release 1.1
=================================================================

Release 1.2 builds the sdi_clk, frl_clk and ring_clk trees exactly as
release 1.1 did, and at the end of tree building they have the same cells
at the same places. After routing, 8 of their 24 figures came out worse
than 1.1's by 0.2 to 1.1 ps (``runs/r19-core-clk-trunk.rst``). These runs
tried three ways to bring every one of them to 1.1's or below. None did,
and no change to the flow was kept.

The figures are those of ``make clock-tree`` on the final layout with the
flow's parasitics (the gate's measure), unless a table says "routed", which
means the extracted wires of the routed layout before the ECO stage's
repairs, read at the middle of the early and late arrival with 5% OCV.

.. list-table:: Release 1.2 (r21) against release 1.1 (r16), skew and insertion in ps, SS / TT / FF
   :header-rows: 1

   * - Clock
     - Skew 1.2
     - Skew 1.1
     - Insertion 1.2
     - Insertion 1.1
   * - sdi_clk
     - 14.1 / 8.4 / 11.4
     - 15.1 / 8.2 / 11.0
     - 206.3 / 144.9 / 114.5
     - 205.9 / 143.8 / 113.4
   * - frl_clk
     - 5.7 / 3.2 / 2.7
     - 5.2 / 2.7 / 2.2
     - 171.6 / 118.9 / 90.5
     - 172.0 / 119.2 / 90.7
   * - ring_clk
     - 3.0 / 3.2 / 3.3
     - 3.1 / 3.2 / 3.4
     - 190.4 / 134.4 / 103.2
     - 190.8 / 134.6 / 103.4

Cause
-----

The routes of these trees are nearly the same in both releases. The sdi_clk
root net has 1.1 um more M4 and 1.9 um more M5 in 1.2, and 22.5 fF against
21.0 fF, which delays its four branches by 0.2 to 1.0 ps at FF. The frl_clk
branch to the reset synchronizers lost a 5.4 um M4 step (15.4 fF against
16.0 fF), so that branch comes 1.1 ps earlier and its three registers set
the skew at every corner. Each tree also has its earliest and latest
registers on different branches at different corners. In sdi_clk the
branch with 156 um of level-2 wire is late at FF and early at SS, and the
branch whose BUFx12 drives 29 leaves is late at SS. A change that speeds
one branch at one corner therefore slows the balance at another.

Design 1: threshold voltage of the tree buffers
-----------------------------------------------

A buffer that changes between LVT, RVT and SLVT keeps its footprint, pins
and wires, so the change needs no routing. Each buffer of the three trees
was changed on the routed layout and its output read at SS, TT and FF. At
the frl_clk level-2 buffers RVT adds 8.3 / 5.1 / 3.2 ps and SLVT takes off
5.0 / 3.1 / 1.8 ps, and at the leaves RVT adds 8 to 10 ps at SS, all more
than the skew to be won. A search over every combination of flavours (a
greedy search, and up to 20,000 steps of annealing, with every register's
arrival moved by the changes measured at the buffers above it) found none that lowers frl_clk skew at all three corners, and
none that lowers sdi_clk skew by 0.3 ps at all three. The root buffer in
SLVT takes 8.8 / 4.7 / 2.2 ps off every frl_clk insertion figure, with its
skew unchanged. For sdi_clk the same change raised the skew measured at
one corner and was refused.

Design 2: the builder with tighter skew aims
--------------------------------------------

The builder was called once for sdi_clk and once for the other two, with
skew aims of 35 ps and 5 ps (3 ps gave the same tree), and in a second run
10 ps and 5 ps. Each run went through routing, the ECO stage and the final
extraction.

.. list-table:: Final layout, skew and insertion in ps, SS / TT / FF
   :header-rows: 1

   * - Clock
     - 35 ps and 5 ps
     - 10 ps and 5 ps
     - Release 1.1
   * - sdi_clk skew
     - 9.8 / 7.8 / 8.5
     - 12.8 / 10.5 / 9.7
     - 15.1 / 8.2 / 11.0
   * - sdi_clk insertion
     - 210.4 / 148.7 / 115.8
     - 218.1 / 156.0 / 122.2
     - 205.9 / 143.8 / 113.4
   * - frl_clk skew
     - 5.0 / 6.1 / 7.3
     - 4.9 / 6.0 / 7.2
     - 5.2 / 2.7 / 2.2
   * - ring_clk skew
     - 3.2 / 2.0 / 2.5
     - 3.1 / 1.8 / 2.6
     - 3.1 / 3.2 / 3.4

Splitting the call changes the trees. sdi_clk alone at 35 ps has less skew
at every corner but 2.4 to 4.9 ps more insertion, and frl_clk at 5 ps
comes out with 3 to 5 ps more skew at TT and FF. Hold buffers were 4.35%
and 4.29% of cell area, and core_clk stayed within 2 ps of release 1.2.

Design 3: resizing the leaves after routing
-------------------------------------------

A trial step in the ECO stage let each buffer near the earliest or latest
registers take a size up to two steps away or another threshold voltage,
one change at a time on the routed wires, and routed the resized buffers
with the repairs. On the routed wires it chose 10 changes: sdi_clk skew
went from 12.7 / 7.9 / 10.7 to 8.0 / 7.6 / 10.5 ps, frl_clk from 4.4 / 2.4
/ 2.3 to 3.5 / 2.3 / 2.3 ps and ring_clk from 2.8 / 3.1 / 3.2 to 2.5 / 2.3 /
2.5 ps. After the new wires and the final extraction:

.. list-table:: Final layout with the resized leaves, ps, SS / TT / FF
   :header-rows: 1

   * - Clock
     - Skew
     - Skew 1.1
     - Insertion
     - Insertion 1.1
   * - sdi_clk
     - 8.7 / 8.6 / 11.6
     - 15.1 / 8.2 / 11.0
     - 203.8 / 145.1 / 114.7
     - 205.9 / 143.8 / 113.4
   * - frl_clk
     - 4.8 / 3.4 / 3.0
     - 5.2 / 2.7 / 2.2
     - 170.7 / 119.1 / 90.8
     - 172.0 / 119.2 / 90.7
   * - ring_clk
     - 3.1 / 3.1 / 3.2
     - 3.1 / 3.2 / 3.4
     - 190.0 / 133.8 / 102.6
     - 190.8 / 134.6 / 103.4

The gains at TT and FF are smaller than the picosecond that the new wires
and the final extraction move them by, and frl_clk ends worse at TT and FF
than without the step. The step also took the ECO stage from 111 s to
627 s.

Result
------

With the placement and the trees of release 1.1 kept, the routed figures
of these three trees move by about a picosecond with the wires that pass
them, and none of the three designs holds all 24 figures at or under
release 1.1's. The gate stays missed by up to 1.1 ps (8 figures), as
release 1.2 recorded it. The flow is unchanged, and the runs above were
made from copies of the clock and ECO stages on release 1.2's layout
(commit b7d126c), which are not kept. Not checked: sign-off was not run on
any of these layouts.
