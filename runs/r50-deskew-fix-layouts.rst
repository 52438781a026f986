r50: first layouts of the three configurations with the deskew fix
=====================================================================

The deskew fix changes the RTL of every configuration built from release
1.3's, so the 1.0625 GHz block, the 1.33 GHz grade and the power-recovery
revision were synthesized and laid out anew from commit b5fdf76, side by
side at four layout threads each (``make place``, ``make spares``,
``make scan``, ``make trunk``, ``make gds handoff``, with ``GRADE`` unset,
fast and lp). The trunk and spare lists were regenerated from each new
placement before the stage that reads them. The block now takes release 1.3's die as given
(``FLOORPLAN_DIE``), as the grade and the revision do. Each flow took 22 to
26 minutes, synthesis included. The grade's sign-off and the block's then
ran without ``--record``, the block's frozen check once on its own.

What the run decided
--------------------

**Frozen logic.** The block's frozen check kept release 1.1's logic with
the registers of both fixes excepted. It failed::

    FAIL  frozen       4 of 6 items passed, 107 s
        fail logic: 8801 changes: g_ingress[0].u_ingress.port_data[0] (its cell or an input differs), ...

The item compares cells and their inputs, and a new synthesis of the fixed
RTL differs throughout, so it cannot hold logic across a new synthesis. The
block now freezes ports, pins, pin order and outline against release 1.1,
as the grade and the revision do against it, and equivalence proves each
netlist equal to its RTL. That passed (4 of 4).

**The grade's shift clock window.** With the window check's new 48 ps floor
the grade's own checks failed::

    shift-clock-window: FAIL, 45 ps at ff, below the 48 ps promised to the chip

The limit was scan_in[15] into the ring chain (``u_ring.slot_data[114]``,
SI hold, 45.71 ps at zero offset), the case of run r40 in the revision. The
grade's layout constraints now give each scan input the 48 ps as hold in
the flow (``constraints/fast/layout.sdc``), and the new layout reads 54 ps
at FF and 121 ps at SS. The block read 49 ps at FF and 97 ps at SS and the
revision 63 and 144 ps, both above the floor. The grade's sign-off command
passed every check but record, whose wire length (-2.2%) and excepted
endpoints had moved beyond its tolerance from release 1.4's figures, so the
three are recorded anew in run r51.

**The block's ingress FIFOs.** Left to the placer, the block's FIFOs moved
from the west band into the reassembly channels, where release 1.3 had
them in the band (``r50-block-no-band.png`` against ``doc/layout.png``
before this run). Its sign-off passed (setup +203.4 ps, hold +5.2 ps),
with core_clk at 45.6 ps of skew and 292.3 ps of insertion at SS and hold
buffers at 5.17%. Held to the band as in the grade (``INGRESS_BAND``), the
new layout reads 41.4 and 288.0 ps, within release 1.2's aim of 42.6 and
288.2, and 5.35% of hold buffers; the band is kept because the floorplan
plans it and the tree meets its aim. By class the hold buffers at FF are
macro inputs 2,628 (3.23%), scan links 979 (1.17%), SDI ports 345 (0.41%)
and the rest 470 (0.58%): the macros lead their input registers by about
8 ps at FF, against 11 to 15 ps in release 1.3.

.. list-table:: The block before and after the band (flow's parasitics)
   :header-rows: 1

   * - Figure
     - Placer's own
     - West band
     - Release 1.3 (r30)
   * - core_clk skew, insertion at SS
     - 45.6, 292.3 ps
     - 41.4, 288.0 ps
     - 42.6, 288.2 ps
   * - core_clk skew at TT, FF
     - 31.8, 27.8 ps
     - 27.5, 24.3 ps
     - 29.7, 24.9 ps
   * - sdi_clk skew at SS
     - 8.9 ps
     - 7.3 ps
     - 8.2 ps
   * - hold buffers
     - 5.17% (4,173)
     - 5.35% (4,422)
     - 4.32% (3,554)
   * - placed cells at the final stage
     - 44,304
     - 44,376
     - 43,126
   * - shift clock window at FF
     - 49 ps
     - see r51
     - 52 ps

**The revision.** Its first layout is the one that run r51 signs off
(SIGNOFF PASS with both power goals, 29.03 mW and clock 2.07 mW, and every
own check passed). Its tree reads
52.9 ps of skew and 306.1 ps of insertion at SS, against release 1.5's
44.4 and 299.1 ps (r47), with the latest registers behind deskew link 3's
capture gate on the new west_c branch. The trunk generator placed the
branches anew from the new placement, and u_rb2's lead is now 0.1 ps at
SS. Both are inside the specification's limits and are listed open; the
tree was not closed again. Hold buffers fell to 4.08% from 4.78%.

Not checked here: the grade's own checks after the window fix, and the
block's sign-off on the band layout, which run r51 gives.
