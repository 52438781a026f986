r34: the ingress FIFOs in the west band, for the 1.33 GHz grade
===============================================================

In the grade's first pass (r33) the placer drew the four ingress FIFOs out
of the planned west band (0 to 35 um) into the rows above and below the
reassembly stack, and the core_clk trunk generator dropped its west seed
because no register lay nearest to it. Timing held, but the placement no
longer followed the data-flow plan. This run places the grade with each
link's FIFO held to the band, beside the r33 placement, and keeps the
better.

The trial is built by the grade's own scripts in a folder of its own, with
its own spare and trunk lists from the same generators::

    make GRADE=fast LAYOUT_DIR=build/fast-band/layout INGRESS_BAND=1 \
        SPARE_LIST=build/fast-band/spares.txt TRUNK_LIST=build/fast-band/core_clk.txt \
        place spares scan trunk global-route

and compared at placement and global route with ``make GRADE=fast
path-groups`` (scan stage, ideal clocks), the route stage's own report,
``clock-tree`` and ``hold-share`` on the global-route DEF, and
``route-estimate`` (a plain global route of both databases on the same
terms). Since the figures at global route pointed both ways, both were
then taken to the final stage and measured again with the flow's
parasitics.

Three ways to hold the band
---------------------------

The floorplan script groups each link's cells into one region, a quarter
of the band's height, link 0 north to link 3 south as the SDI pins run.
Only registers keep their names after synthesis (``g_ingress[N].u_ingress.*``,
866 a link). The first two ways were run from uncommitted versions of the
script; the third is commit ba5f19d.

1. **Registers alone, regions through legalization.** Global placement
   kept the registers in the band but pushed their 2,990 load-enable gates
   (AO32) and read multiplexers east of u_rb0, since the band at the
   placer's 0.55 density could not hold them beside the registers. At the
   clock stage 7,874 nets crossed x = 36 um, and global routing stopped on
   overflow. The router reported 17% of the die over what detailed routing
   can fill, up to 729% at (36.5, 94.6) um beside u_rb0, and 7,454 nets
   that had to cross the band's edge over 2,744 tracks.

2. **Registers and the gates between them, regions through
   legalization.** A gate joins a link when every gate or register that
   drives it belongs to that link (the read multiplexers), or when every
   pin that it drives does (the next-state logic of the storage and the
   pointers). That gives about 2,030 gates a link, 500 um2 in a strip of
   1,006 um2, found in 7 rounds. Global routing passed, but legalization
   kept every cell outside a group out of the regions, so the sdi_clk tree
   and the hold buffers of the SDI port registers were placed east of the
   band: sdi_clk skew rose to 150.9 ps at SS (estimated) and the hold
   buffers to 5,797 (6.76% of cell area).
3. **Registers and gates, regions in global placement only.** The place
   stage releases the regions before repair and legalization, so that
   port, hold and clock buffers may be placed among the FIFOs. Global
   placement leaves every link's 866 registers inside its strip, and no
   later step moves them further than legalization does. This is the
   band compared below.

Figures
-------

.. list-table:: At placement and global route (r33 placement against the band)
   :header-rows: 1

   * - Figure
     - r33 placement
     - Band
   * - core_clk, all paths, placed, ideal clocks
     - -3.0 ps
     - +77.2 ps
   * - packer block start to scrambler / pacing decision, placed
     - +93.7 / +111.8 ps
     - +77.2 / +116.5 ps
   * - sdi_clk to core_clk, placed
     - +349.3 ps
     - +424.3 ps
   * - core_clk / sdi_clk setup after repair at global route (flow)
     - +67.4 / +1,058.1 ps
     - +52.0 / +1,252.1 ps
   * - core_clk / sdi_clk hold at FF, global route (flow)
     - +7.2 / +8.3 ps
     - +8.8 / +5.7 ps
   * - core_clk skew and insertion at SS, global route, estimated wires
     - 47.0, 351.8 ps
     - 60.1, 353.4 ps
   * - sdi_clk skew and insertion at SS, same
     - 25.0, 242.6 ps
     - 19.9, 210.0 ps
   * - trunk taps
     - 9, west seed dropped
     - 10, west tap with 211 registers
   * - hold buffers after repair at global route
     - 4,091, 346.6 um2, 4.97%
     - 4,027, 341.4 um2, 4.92%
   * - cells at global route
     - 43,360
     - 43,031
   * - wire of the plain global route
     - 426,325 um
     - 420,565 um
   * - overflow; share of the die over 100%
     - 0; 1.3%
     - 0; 1.6%
   * - tightest area of the plain route
     - (161.9, 73.0) um, beside u_stage0, 115%
     - (164.2, 73.0) um, beside u_stage0, 116%

The stack's channels and the rows above and below it are not among the
tightest places in either placement; both plain routes end at their
tightest beside u_stage0, where the packer's mapping meets the staging
macro. The band's earliest core_clk sink at global route is a single flop, the
synchronizer stage u_core_rst_sync.release_stage[1], where the r33
placement's earliest is a macro clock pin, as the tree intends.

.. list-table:: Final layouts, flow's parasitics (r33 against the band)
   :header-rows: 1

   * - Figure
     - r33 layout
     - Band
   * - core_clk setup at SS
     - +78.9 ps
     - +72.0 ps
   * - core_clk / sdi_clk hold at FF
     - +8.1 / +8.6 ps
     - +8.5 / +7.2 ps
   * - core_clk skew and insertion, SS
     - 48.7, 289.1 ps
     - 42.5, 290.3 ps
   * - core_clk skew and insertion, TT / FF
     - 35.9, 208.9 / 30.9, 166.2 ps
     - 34.9, 213.2 / 30.3, 170.3 ps
   * - sdi_clk skew and insertion, SS
     - 10.7, 190.3 ps
     - 10.4, 169.3 ps
   * - frl_clk / ring_clk skew, SS
     - 3.0 / 3.3 ps
     - 5.3 / 3.4 ps
   * - hold buffers
     - 4,121, 348.8 um2, 5.00%
     - 4,089, 346.2 um2, 4.99%
   * - SLVT
     - 0.36%
     - 0.52%
   * - placed cells
     - 43,390
     - 43,093
   * - core_rst_n bound (``reset-fanout``)
     - +107.1 ps
     - +129.9 ps

.. image:: r34-fast-ingress-band.png

The picture is the band's placement at global route. Each link's FIFO
fills its quarter of the band beside its SDI pins, and deskew fills
channel A.

Decision
--------

The band is kept for the grade (``INGRESS_BAND := 1`` in
``grades/fast/grade.mk``). On the final layouts it gives the lower core_clk
skew at every corner, 42.5 ps at SS, which meets release 1.2's 42.6 ps, the
grade's aim, where the r33 placement gave 48.7 ps. It also gives the
shorter sdi_clk tree, 297 cells and 32 hold buffers fewer, the shorter
plain route, and a trunk with its west seed. The cost is 6.9 ps of core_clk
setup slack (+72.0 against +78.9 ps, both in the flow), 1.4 ps of sdi_clk
hold at FF and 2.3 ps of frl_clk skew, each far inside its limit.

The figures at global route alone pointed the other way for core_clk, by
15 ps of setup and 13 ps of estimated skew. The band's worst path there
ended at a lane FIFO register in the east, far from the band, and its
earliest sink was one synchronizer flop, so neither measured the band
itself, and both were settled on the final layouts.

The grade's spare and trunk lists are generated again from the band's
placement (``make GRADE=fast spares trunk``), and the grade's sign-off
figures are recorded again (``--record``) before the release run. Release
1.2's layout does not set the option and rebuilds to its hash.

Not compared: sign-off's own slack, drop and power on the band before the
choice. They are judged in the grade's sign-off after it.
