r14: whole sign-off of the spare layout from a clean checkout
==============================================================

A fresh clone of commit 7cc0af7 beside the lock ran ``make signoff
THREADS=8``: synthesis, the flow with the spares, GDS, the hand-off views,
release 1.0's DEF rebuilt and checked, the sign-off command and the
project's own checks. The routed DEF equals the one built incrementally in
the working folder byte for byte. The command ended::

    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 3.0651e+05, recorded as 3.1405e+05 (within 6.28e+03)
    SIGNOFF FAIL frl_bridge (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every other group passed, lock and frozen included. Of the project's own
checks only the hand-off check failed, in all six sessions::

    Warning: There are 78 unclocked register/latch pins.
      spare_g00_sdfh_0/CLK
      ...
    handoff_check: FAIL, check_setup found unclocked or unconstrained pins

Cause and fix
-------------

The record failure is the layout's own change. The cells that the spares
displaced and the new clock tree shortened the routed wire by 2.4%, past
the record's 2% window. The next whole run renews ``signoff.csv`` with
``--record`` (r15).

The spare flops have their clock pins on a tie cell, so the timer lists
them as unclocked. The hand-off check now passes such a pin only when it
belongs to a spare flop and a tie cell drives it, counts them, and still
fails on any other unclocked pin. Its parasitics step also counted an
output with no net at all through an empty net query, which printed
warnings. With both changes the six sessions passed on this run's views,
within 5.3 ps of sign-off's setup and 2.4 ps of its hold.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r11)
     - This run
   * - setup slack, SS (ps)
     - 166.3
     - 166.6
   * - hold slack, FF (ps)
     - 8.4
     - 2.9
   * - core_clk skew and insertion, SS (ps)
     - 62.3, 291.0
     - 79.1, 330.0
   * - hold buffers
     - 3,733, 4.64%
     - 3,429, 4.19%
   * - placed cells, standard-cell area
     - 42,307, 6,808.9 um2
     - 42,899, 6,860.9 um2
   * - routed wire (um)
     - 314,050
     - 306,509
   * - IR drop, worst rail
     - 1.92%
     - 1.70%
   * - power (mW)
     - 48.9
     - 48.9
   * - shift clock window, flow parasitics (ps)
     - 32
     - 31

The clock tree moved most. The tree builder gave core_clk a different top
on the new placement. The buffer that drives the clock gates now stands
37 um west of them (at x = 123 um against 147 um in release 1.0), and the two
buffers above it came out as BUFx4 and BUFx8 where release 1.0 had BUFx10
and BUFx24. The gated branch to the staging registers arrives 42 ps later,
and the tree balanced the rest to it. The registers moved later by 40 to
55 ps at SS, and the macro leads, which the flow sets against the register
arrivals, moved with them::

    release 1.0  clkbuf_0_core_clk BUFx10 79.5 ps, clkbuf_leaf_0_core_clk BUFx24 121.0 ps, staging register 288.3 ps
    this run     clkbuf_0_core_clk BUFx4  94.2 ps, clkbuf_leaf_0_core_clk BUFx8  156.6 ps, staging register 330.0 ps

Skew and insertion still meet their limits of 80 and 350 ps, and hold at
FF is met with 2.9 ps after the ECO stage's hold repair. Only the placement
fed to the tree builder differs from release 1.0, by the cells that
legalization moved around the spares, so the change is the builder's
response to it and not a setting. No setting was changed to move it. If a
later change takes skew over 80 ps, the next step is a trunk of our own for
the top two levels of core_clk, placed by script beside the clock gates,
with the builder left to the leaves.

Figures that rest on the fakeram's typical-only model (macro paths, power
and IR drop) are estimates.
