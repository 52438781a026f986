r36: the 1.33 GHz grade's sign-off with the ingress band
========================================================

After r34 the grade holds its ingress FIFOs to the west band, and its spare
and trunk lists were generated again from its placement (commit baa404d).
The grade's layout was rebuilt from floorplan to GDS in ``build/fast/``
and gave the same final DEF as the trial folder of r34 (sha256
af9f9a71...), which ``grades/fast/final.sha256`` now holds. Its hand-off
views were written under the grade's name, and the grade's sign-off ran
with ``--record`` and its own checks::

    make GRADE=fast handoff
    make fast-signoff-run THREADS=8 FAST_SIGNOFF_FLAGS=--record

It took 25 min 46 s, on the working checkout at commit baa404d with the
uncommitted record and document edits of this release. Release 1.2's
layout and the status fix were not run again here, since neither changed;
release run r37 runs all three.

::

    SIGNOFF PASS frl_bridge_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    fast: check-floorplan passed
    ...
    fast: grade-final-check passed
    reset-fanout: PASS, every slack met
    fast: reset-fanout passed
    1.33 GHz grade: command passed or open, own checks passed or open

Every one of the 18 own checks passed, among them the new
``grade-final-check`` (the rebuilt DEF against ``grades/fast/final.sha256``)
and ``reset-fanout`` (r35). ``--record`` wrote the grade's rows of
``runs/signoff.csv`` anew, since setup slack and wire length moved by more
than 2% with the band.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r36 (band)
     - r33
     - Source
   * - setup at SS, core_clk at 750 ps
     - +75.5 ps (TT +263.2, FF +316.1)
     - +83.3 ps
     - sign-off slack
   * - hold, func, SS / TT / FF
     - +17.5 / +11.9 / +6.1 ps
     - +18.4 / +12.0 / +7.5 ps
     - sign-off slack
   * - hold, shift, FF
     - +6.1 ps
     - +8.1 ps
     - sign-off slack
   * - static drop, VDD / VSS
     - 1.662% / 1.617%, both worst at the core_clk hub (146.0, 61.3 um)
     - 1.650% / 1.450%
     - sign-off ir, estimate
   * - power at the workload
     - 56.81 mW: macros 40.35, clock trees 4.89, leakage 0.83
     - 56.92 mW
     - sign-off power, estimate
   * - wire length
     - 327,451 um
     - 334,351 um
     - sign-off routing
   * - placed cells, cell area
     - 43,093, 6,936.6 um2
     - 43,390, 6,977.0 um2
     - sign-off placement
   * - hold buffers
     - 4,089, 346.2 um2, 4.99%
     - 4,121, 348.8 um2, 5.00%
     - ``hold-share``
   * - SLVT
     - 226 of 43,093, 0.52%
     - 0.36%
     - ``slvt-share``
   * - core_clk skew, insertion, SS / TT / FF
     - 42.5, 290.3 / 34.9, 213.2 / 30.3, 170.3 ps
     - 48.7, 289.1 / 35.9, 208.9 / 30.9, 166.2 ps
     - ``clock-tree``
   * - sdi_clk, frl_clk, ring_clk skew at SS
     - 10.4, 5.3, 3.4 ps (insertion 169.3, 174.2, 162.7)
     - 10.7, 3.0, 3.3 ps
     - ``clock-tree``
   * - utilization at the start, with spares
     - 51.99%, 52.29% (897 spare cells in 39 groups)
     - 51.99%, 52.28% (874 in 38)
     - ``check-floorplan``
   * - latency, line delay spread
     - 9 core cycles; 0.78 frl_clk cycles, RTL and routed
     - the same
     - ``latency``, ``latency-routed``
   * - shift clock window
     - 48 ps (FF), 107 ps (SS)
     - 45 ps, 100 ps
     - ``shift-clock-window``
   * - hand-off views against sign-off
     - within 4.1 ps of setup and 1.0 ps of hold
     - 4.5 ps, 1.1 ps
     - ``handoff-check``
   * - raster rate, coverage, mutants
     - 2,385.2 Mpixel/s; 99.7% and 99.1%; 26 of 30 and 19 of 20,
       survivors 3, 9, 15, 24 and 107
     - the same
     - sign-off bench, coverage, mutants

The worst hold path at FF, in both modes, is the scan link between the two
stages of link 3's read-side reset synchronizer
(``g_ingress[3].u_ingress.u_fifo.u_rd_rst_sync``), above the ECO stage's
5 ps aim. The static drop's worst spot moved from the east edge to the
core_clk hub, a BUFx24 near the centre of the core, on both rails, and VSS
rose from 1.45% to 1.62%. The cause of the move was not traced. Both rails stay under the 2% limit, with 0.34 and 0.38
points left, and the M9 pins and bumps are unchanged.

.. image:: r36-fast-layout.png

The picture is the grade's final layout without its wires, coloured as in
the README: ingress blue in the west band, deskew teal in channel A, raster
green, packer orange, staging violet, lane FIFO and egress red, ring node
and control brown, hold buffers dark grey.

Not run here: release 1.2's layout and the status fix (run in r37), and CI.
