r19: a written trunk for core_clk
=================================

This record follows the core_clk trunk from its first form to the one of
release 1.2 (``doc/plan.rst``, Core clock tree). Each design was first judged
at the end of tree building, before repair, with ``scripts/clock_levels.tcl``
at SS and FF on wires estimated from placement (the ``tree`` rows), and the
ones worth it were taken through the whole flow and measured with
``make clock-tree`` and ``make hold-share`` on the flow's own parasitics (the
``final`` rows). A second measure at the tree stage, the hold slack that the
registers would need before repair (sum of negative FF hold slack over
core_clk endpoints, found with OpenSTA on the tree-stage DEF), told the
designs apart on hold before any routing.

.. list-table::
   :header-rows: 1

   * - Design
     - Trunk
     - Stage
     - core_clk skew SS / FF (ps)
     - Insertion SS (ps)
     - Other figures
   * - release 1.1 (r16)
     - builder's own
     - final
     - 79.1 / 46.5
     - 330.0
     - hold buffers 4.19%, clock power 3.11 mW
   * - 1
     - root, hub, three branches, eight taps, gate taps from the hub,
       macro buffers on the branches
     - tree
     - 103.6 / not read
     - 327.8
     - the west taps 40 ps after the others
   * - 2
     - four branches (one per channel), ten taps, gate taps from the root,
       delay buffers ahead of early taps, macro buffers at the pins
     - final
     - 44.7 / 26.3
     - 288.5
     - hold buffers 4.00%, FF hold +1.6 ps after the ECO stage
   * - 3
     - as 2, other trees built first, tree buffers held, column tap one
       delay, ECO stage to 5 ps of hold and 35 ps at the scan ports
     - final
     - 42.7 / 26.0
     - 285.5
     - hold buffers 3.51%, clock power 4.00 mW, setup +160.2 ps
   * - 4 (release 1.2)
     - as 3, LVT leaves, staging gate tap from the root through two delay
       buffers
     - final
     - 42.6 / 24.9
     - 288.2
     - hold buffers 4.32%, clock power 3.86 mW (with the staging gate on
       the hub), setup +161.0 ps

What decided each step
----------------------

Design 1 put all four branches' taps behind one west branch that drove
115 um of wire from the hub. Its taps came out 40 ps after the others, and
a tap whose register cluster was small or spread got a different count of
builder levels below it than its neighbours. Design 2 gave each channel of
the stack a branch of its own, set every tap to one size so that the leaves
below take the same time for the same load, and balanced the rest with a
delay buffer ahead of each early tap, chosen from the measured arrival of
its registers.

The first full run of design 2 showed two things the tree stage did not.
Its hold buffers went up to 5.24% because the tree builder, called once
with ``-max_skew 20`` for every clock, built sdi_clk deeper than release 1.1
did, so each SDI port register needed about 20 ps more hold padding.
Building the other three trees first, on their own and with 1.1's settings,
gave them the same cells at the same places as in 1.1. The second was the
staging macros: hung from the column branch through delay buffers, their
clock came 8 ps after their input registers at FF once OCV was counted on
the short shared path, and the tree-stage hold measure put 2,750 ps of the
core_clk total on their inputs. Feeding them from the hub, which they share
with the gate taps' path, and giving them three BUFx2 left about 15 ps of
advance at FF; the same measure then fell from 5,037 to 1,631 ps.

Design 3 met every aim but setup (the pacing path from core control into
the packer came to +144.7 ps, because the column tap, with two delay
buffers, now clocked core control 13 ps after the packer) and clock power.
With one delay buffer ahead of the column tap setup came back to +160 ps.
The ECO stage, which repaired only misses, left +1.6 ps of hold at FF; it
now repairs hold up to 5 ps, and delays the scan ports up to 35 ps of hold
in shift mode, which took the shift clock window from 28 to 41 ps.

Design 4 answers clock power. The builder had taken SLVT for most leaves;
limited to LVT, clock power at the workload fell from 4.00 to 3.86 mW
(sign-off power on the layout with the staging gate still on the hub), still
24% over release 1.1's 3.11 mW (the aim is 10%). The rest is the trunk itself (0.53 mW) and the ten
separate leaf trees, which take 183 leaf and branch buffers where the one
tree of release 1.1 took 114 for the same registers. The slower LVT leaves
made the staging gate, fed from the hub, the latest sink (insertion 299 ps);
feeding it from the root through two BUFx2 put it back inside the window.

Figures of the release 1.2 layout
---------------------------------

``make clock-tree`` on the final layout with the flow's SPEF:

.. list-table::
   :header-rows: 1

   * - Clock
     - Skew SS / TT / FF (ps)
     - Insertion SS / TT / FF (ps)
     - Release 1.1 skew
     - Release 1.1 insertion
   * - core_clk
     - 42.6 / 29.7 / 24.9
     - 288.2 / 207.6 / 165.1
     - 79.1 / 58.3 / 46.5
     - 330.0 / 233.9 / 181.1
   * - sdi_clk
     - 14.1 / 8.4 / 11.4
     - 206.3 / 144.9 / 114.5
     - 15.1 / 8.2 / 11.0
     - 205.9 / 143.8 / 113.4
   * - frl_clk
     - 5.7 / 3.2 / 2.7
     - 171.6 / 118.9 / 90.5
     - 5.2 / 2.7 / 2.2
     - 172.0 / 119.2 / 90.7
   * - ring_clk
     - 3.0 / 3.2 / 3.3
     - 190.4 / 134.4 / 103.2
     - 3.1 / 3.2 / 3.4
     - 190.8 / 134.6 / 103.4

The other three trees have the same cells at the same places as in release
1.1 at the end of tree building. After routing, sdi_clk skew at TT and FF
and insertion at every corner, and frl_clk skew at every corner, came out
0.2 to 1.1 ps worse than in release 1.1, the others equal or better. The
difference lies in the wire: the latest sdi_clk path has the same three
cells in both releases, and its level 2 net, which crosses channel A where
the core_clk trunk now runs, takes 0.6 ps more at FF. Two variants that gave
those trees' upper nets the trunk's rule and layers, and the trunk no rule
at all, moved the figures by similar amounts in both directions and were
not kept. The gate that the other domains be no worse than 1.1 is therefore
missed by up to 1.1 ps on 8 of its 24 figures.

The macros' advance on the registers that drive their inputs, from
``scripts/clock_levels.tcl`` on the final layout:

.. list-table::
   :header-rows: 1

   * - Macro
     - Advance at SS (ps)
     - Advance at FF (ps)
   * - u_rb0
     - 18.2
     - 13.4
   * - u_rb1
     - 18.2
     - 15.6
   * - u_rb2
     - 14.2
     - 11.3
   * - u_rb3
     - 17.3
     - 13.8
   * - u_stage0
     - 26.0
     - 14.4
   * - u_stage1
     - 18.7
     - 11.2

The earliest sink at SS is u_rb1's clock pin (245.6 ps) and the latest a
packer register (288.2 ps); at FF they are u_rb1 (140.2 ps) and a deskew
register of the a_north tap (165.1 ps).
