r20: the core_clk tree on two placements
========================================

The tree of release 1.1 differed from release 1.0's only because
legalization had moved cells around the spares, and the spare flops, whose
clocks are tied, are not sinks. A tree script is therefore tested by running
it on both legal placements: release 1.0's scan-stage database, which
``make release-1.0`` builds, and this layout's, which is release 1.1's
(placement and spares are unchanged). ``make clock-swing`` runs the clock
stage on each up to the end of tree building, before any repair, reads both
trees at SS with ``scripts/clock_levels.tcl`` (wires estimated from placement
as the clock stage estimates them) and compares them with
``scripts/clock_swing.py``. It fails where skew, insertion or the arrival of
any trunk cell differ by more than 5 ps. A tap is taken at its input,
because its output also carries the leaves that the builder hangs on it;
every other trunk cell drives trunk cells alone and is taken at its output.
The mean arrival of the sinks below each trunk cell is shown but not judged.

Release 1.1's clock stage
-------------------------

Run with release 1.1's clock script (``SWING_CLOCK_SCRIPT``, a copy of
``flow/frl_bridge/clock.tcl`` at commit 8c58e25 with the stop after the
tree added) on the sources of commit 2cd47a7::

    core_clk at ss               release-1.0    current     diff
    skew ps                            38.8       49.5     10.7
    insertion ps                      307.8      377.6     69.8
    mean gated u_packer               296.5      361.2     64.7
    mean gated u_staging              297.2      361.7     64.5
    mean ungated u_deskew             298.1      365.2     67.1
    clock_swing: FAIL, over 5 ps apart: skew ps, insertion ps

The test fails, as the release records predicted: on estimated wires the
old stage moves by 11 ps of skew and 70 ps of insertion between the two
placements. The final trees gave 62.3 and 79.1 ps of skew after repair,
routing and extraction.

Release 1.2's clock stage
-------------------------

The same test on the written trunk (commit 60f206b, ``make clock-swing``)::

    core_clk at ss                                 release-1.0    current     diff
    skew ps                                              37.8       33.8     -4.0
    insertion ps                                        311.6      310.6     -1.0
    core_clk_root                                        81.7       81.7      0.0
    core_clk_hub                                        138.3      138.3      0.0
    core_clk_west_a                                     205.1      205.1      0.0
    core_clk_tap_a_north in                             214.4      214.4      0.0
    core_clk_gate_staging                               168.5      168.5      0.0
    core_clk_macro_stage0                               276.6      276.6      0.0
    ...
    mean below core_clk_tap_column                      274.7      286.3     11.6
    mean below u_packer.u_clock_gate.u_icg              302.3      298.6     -3.7
    mean below u_staging.u_clock_gate.u_icg             292.8      296.9      4.1
    clock_swing: largest change of a mean below one trunk cell: 11.6 ps, below core_clk_tap_column
    clock_swing: PASS, skew, insertion and 38 trunk cells within 5 ps

Skew and insertion agree within 4.0 and 1.0 ps, and every one of the 38
trunk cells, taps, gates and macro buffers arrives at the same time on both
placements, because their places, sizes and wires are written. What still
moves lies below the taps, in the builder's own leaves: below the column tap
it chose one level of leaves on one placement and two on the other, and the
278 registers there arrive 11.6 ps apart. The same happened below the
a_south tap in an earlier form of the trunk. It stays inside the window, so
skew and insertion do not move with it, but a fix that needs those registers
at a known time should read them on its own layout.

What was not run
----------------

The comparison is at SS only and on estimated wires, before repair. The
rest of the flow was not run on release 1.0's placement.
