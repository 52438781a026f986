r35: the core reset fan-out of the 1.33 GHz grade
=================================================

Design review row 34 asked for a planned buffer tree from the test-mode
bypass of core_rst_n, because release 1.0 had needed 759 to 775 ps of the
port's one-period bound and the grade's period is 750 ps. The grade's first
pass (r33) met the bound by 107 ps with the buffering of synthesis and
repair, and the tree was left open. This run measures the fan-out on the grade's final layout, to close the
row or to build the tree. It was measured first on r33's layout and again
on the release layout, with each link's ingress FIFO in the west band
(r34), in the own checks of the grade's sign-off run r36.

``make GRADE=fast reset-fanout CHECK_SPEF=build/fast/layout/6_final.spef``
(``scripts/reset_fanout.tcl``, commit 1b591b4 and after) reads the final DEF
with the flow's parasitics, one timer session for each mode and corner:

- bound: the functional constraints with test_mode and scan_en free, as the
  flow and synthesis read them, so that the path from the core_rst_n port
  through the bypass mux is timed against its ``set_max_delay`` of 750 ps;
- func: the sign-off functional mode (test_mode held at 0), where the reset
  comes from the synchronizer's last stage through the same mux and tree,
  at SS, TT and FF, beside the worst core_clk path of the whole block, with
  the spread of the reset's arrival at the tree's leaves (no derates);
- shift: the sign-off shift mode (test_mode held at 1) at SS and FF.

The tree is everything below the mux output (an OA222x2 in SLVT) up to the
first gate that is not a buffer or inverter. Past it the reset is combined
with LINK_EN, flushes and enables in ordinary logic on its way to the
registers.

Figures
-------

.. list-table:: Core reset fan-out, flow's parasitics
   :header-rows: 1

   * - Figure
     - Release layout (r36)
     - r33's layout
     - Report line
   * - slack against the 750 ps bound, SS, port through the bypass
     - +129.9 ps (arrival 596.9 ps, 16 cells)
     - +107.1 ps (arrival 620.0 ps)
     - ``reset_fanout: bound``
   * - setup, func, SS / TT / FF
     - +111.3 / +285.0 / +373.6 ps
     - +117.0 / +284.8 / +371.2 ps
     - ``reset_fanout: setup``
   * - every other core_clk path, setup, SS / TT / FF
     - +72.0 / +259.1 / +315.4 ps
     - +78.8 / +256.7 / +280.5 ps
     - same lines
   * - hold, func, SS / TT / FF
     - +92.7 / +64.2 / +48.4 ps
     - +115.2 / +85.4 / +55.8 ps
     - ``reset_fanout: hold``
   * - every other core_clk path, hold, SS / TT / FF
     - +16.9 / +11.3 / +8.4 ps
     - +19.5 / +12.7 / +8.1 ps
     - same lines
   * - hold, shift, SS / FF
     - port: no hold check; synchronizer +124.7 / +57.2 ps
     - port: no hold check; synchronizer +146.3 / +58.4 ps
     - ``reset_fanout: hold``
   * - arrival spread at the leaves, SS / TT / FF
     - 253.5 / 176.5 / 133.4 ps
     - 213.8 / 152.5 / 117.7 ps
     - ``reset_fanout: spread``
   * - buffer depth below the mux
     - 13 buffers and inverters, 106 leaf pins, 0 to 5 levels (0: 1,
       1: 6, 2: 18, 3: 72, 4: 6, 5: 3)
     - 18, 107 leaf pins, 0 to 6 levels
     - ``reset_fanout: tree``
   * - registers reached
     - 4,268 registers and macros, at 4,316 pins
     - the same
     - ``reset_fanout: ... reached``

In shift mode the port has no hold check, because shift.sdc gives the
reset ports ``set_false_path -hold`` (the tester holds them still while the
chains shift), and its setup is bounded by the 10 ns test clock period
(+9,380 ps). The synchronizer's path is still timed there through the mux.

The worst hold path at FF on r33's layout ran from the synchronizer to
u_rb2's write enable (func session at FF)::

     33.3  173.1 ^ u_core_rst_sync.release_stage[1]$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
     16.4  189.6 ^ _36676_/Y (OA222x2_ASAP7_75t_SL)
     18.3  207.9 ^ _36980_/Y (OR3x4_ASAP7_75t_SL)
     10.7  218.5 v _36983_/Y (INVx3_ASAP7_75t_L)
     11.6  230.1 ^ rebuffer17431/Y (INVx4_ASAP7_75t_L)
     27.1  257.2 ^ _37091_/Y (AND2x2_ASAP7_75t_L)
      2.1  259.3 ^ u_rb2.u_macro/we_in (fakeram_256x128)
           ...
     55.0  203.5   library hold time
           55.8   slack (MET)

Decision
--------

On the release layout the fan-out keeps more margin than the rest of
core_clk at every corner: 39 ps more setup slack at SS and 40 ps more hold
slack at FF, and its bound is met by 130 ps, 17% of the period. The spread
of 254 ps at SS is the spread of a data signal with 111 ps of setup slack,
not a clock skew, and it costs nothing while the slack holds. Row 34 is
closed with these figures, and the planned tree is not built. Repair
buffers the fan-out in the flow as it does every other net, and the bound
stays one period in the SDC and in synthesis. The fan-out is one of the
grade's own checks (``FAST_OWN_CHECKS``), so the sign-off run fails on a
negative slack in it.

The planned tree would be needed where the bound's slack runs out: with
597 ps of arrival and 22.5 ps of uncertainty, at a period under about
620 ps (above 1.6 GHz), or where the reset reaches more registers, so that
repair adds levels to a fan-out that now has at most five. A later grade
runs ``make reset-fanout`` on its first placement and decides there.

Checks of the script
--------------------

The script was seen to fail on a bad input: on the grade's global
placement (``CHECK_DEF=build/fast/layout/3_gplace.def``), before any repair
and with ideal clocks, the func session at SS read setup -9,231.2 ps and
hold -10,646.6 ps through the tree and ended with ``reset_fanout: FAIL, 2
negative slacks``, and ``make reset-fanout`` failed.

Not checked by this script: the fan-out with sign-off's own parasitics.
Sign-off's slack check times it as part of every core_clk path, and passed
in both modes (r33: setup +83.3 ps at SS, hold +7.5 ps at FF).
