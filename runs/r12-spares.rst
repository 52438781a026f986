r12: spare cells laid in, layout held to release 1.0
====================================================

Release 1.1 adds spare cells for metal-only fixes and must keep the
function of release 1.0. ``make release-base`` rebuilt release 1.0's final
DEF from commit 92068af in ``build/release-1.0/`` and matched the hash taken
at the release. The frozen check of sign-off (``--only frozen``) then
compared each new layout with it, keeping ports, logic, pins, pin order and
the outline, with the spares excepted.

The spares are laid in by the scan stage from ``spares/spares.txt`` after
the chains are stitched and before legalization. Everything up to the stitch
is the flow of release 1.0, so the chains keep its order. Legalization then
moves the cells under the spares, and every later stage differs from 1.0.

First layout
------------

With 40 groups, the check failed on logic::

    FAIL  frozen       5 of 6 items passed, 109 s
            fail logic: 1461 changes: u_deskew.frame_pending (its cell or an input differs),
            u_deskew.g_link[0].accepting (its cell or an input differs), ... and 1456 more

Tracing u_deskew.frame_pending back through both netlists showed the cause.
In release 1.0 the setup repair after the clock tree was taken back, since
timing was met and it ended no better. In the new layout the router kept
it, and besides sizing and buffering it swapped the inputs of 77 gates and
rebuilt 20 small cones of logic (an OR2 replaced, an inverter moved to the
other input of an AND2). The frozen check allows sizes, buffers, inverter
pairs, cloned gates and swaps of like pins, not new cones, and every
register behind a rebuilt cone counts as changed. The repair after the stitch
now keeps logic and pin order as they are (``tools/README.rst``, Layout
repair). No part of the design was changed for the check.

Second layout
-------------

The same flow with that repair setting and the final list of 39 groups
passed. The repair after the tree was taken back, as in release 1.0::

    PASS  frozen       6 of 6 items passed, 105 s
            note: logic: frozen.except allows 78 changes

The 78 excepted changes are the spare flops. ``make check-spares`` found all
897 spares at their listed places, fixed, inputs tied within their groups
and outputs open, and every register within 27.2 um of a group.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r11)
     - First layout
     - Second layout
   * - frozen logic
     - 
     - 1,461 changes
     - 0 changes
   * - cells added / removed / resized against 1.0
     - 
     - 2,516 / 1,212 / 2,359
     - 925 / 333 / 2,052
   * - spare groups, cells, area
     - none
     - 40, 920, 86.9 um2
     - 39, 897, 84.7 um2
   * - placed cells, flow count
     - 42,307
     - 43,611
     - 42,899
   * - standard-cell area (um2)
     - 6,808.9
     - 6,898.0
     - 6,860.9
   * - worst setup, core_clk, flow at SS (ps)
     - 160.7
     - 183.7
     - 161.2
   * - worst hold at FF, flow (ps)
     - 7.6
     - 6.5
     - 1.8 (sdi_clk)

Setup and hold above are the flow's own figures on its extracted wires. The
sign-off figures of the second layout are in r14. The first layout's list
had a bound of 26 um, which took 40 groups; 30 um took 39, with 1.23% of
the standard-cell area.
