r13: trial metal-only fix with a spare inverter pair
====================================================

This trial shows on a scratch copy of the release 1.1 layout that a spare
can go into the design with wiring alone. It is not part of a release.
``make spare-trial`` runs ``flow/frl_bridge/metal_eco.tcl`` on
``build/layout/6_final.odb`` with the edits in ``eco/spare_trial/edits.tcl``,
writes the result to ``build/eco/spare-trial/`` and runs sign-off with
``eco/spare_trial/frl_bridge_spare_trial.toml``, whose ``[frozen]`` table
keeps base_layers, placement, pins and the outline of the release layout.

The edit puts spare_g36_inv_2 and spare_g36_inv_3 (group g36, beside the
ring node and core control) into net _00009_, which runs from
u_ring.stage_data[4][0] to an inverter and to the next register's scan
input in the ring_clk domain. The script took the two inverters off their
tie cell, connected them in series between the driver and the two loads,
unrouted the four nets whose pins changed and routed them again::

    eco: took spare_g36_inv_2 (INVx1_ASAP7_75t_L)
    eco: took spare_g36_inv_3 (INVx1_ASAP7_75t_L)
    eco: _00009_ now passes spare_g36_inv_2 and spare_g36_inv_3 to 2 loads
    eco: 4 nets unrouted: spare_g36_tielo_1_net, _00009_, spare_g36_inv_2_y, spare_g36_inv_3_y
    eco: _00009_                                  ss setup slack 18675.5 ps
    eco: _00009_                                  ff hold slack 28.6 ps

Routing left no violation and the whole step took 16 s. Sign-off on the
changed layout::

    PASS  equiv        6 of 6 items passed, 102 s
    PASS  frozen       4 of 4 items passed, 107 s
    PASS  rtl          6 of 6 items passed, 128 s
    PASS  routing      5 of 5 items passed, 220 s

The frozen figures were 0 cells added, removed, resized or moved and 5 nets
rerouted, so only wires, vias and the two spares' connections changed.
Both equivalence checks held the function.

Not run on the trial: DRC, LVS, timing at every corner and the rest of
sign-off, since the trial is not released. A real fix runs the whole
configuration, with its own edits file and the changed RTL as files.synth.
The ECO's own setup and hold figures above come from the flow's
parasitics at SS and FF.
