r28: the status fix as a metal-only change of release 1.2
=========================================================

``make metal-eco-status-fix`` makes the fix on release 1.2's final
database (``build/layout/6_final.odb``), after checking its DEF against
``eco/status_fix/base.sha256``. The edits in ``eco/status_fix/edits.tcl``
were found by reading the synthesized cones in the routed netlist, where
the RTL's signal names are gone.

- The command crossing's idle term is AND2 ``_38477_`` of ~ack_sync
  (``_10103_``) and ~req (``_12354_``). Its B input now takes
  ~req & ~flush from spare_g22_nand2_0 (``_12354_``, and ``_36963_``, the
  crossing's ~flush) and spare_g22_inv_2. CMD_BUSY is the inverse of that
  term, so it reads 1 during a flush.
- The UNDERFLOW bit's OA331 ``_39316_`` takes sync ^ last from XNOR2
  ``_39315_``, whose B input is ~last (``_10118_``, QN of
  u_control.underflow_last). B now sits on spare_g22_tiehi_1's tie net, so
  the XNOR passes the synchronized level. u_control.underflow_last keeps
  its other load, the hold buffer on its scan path, so the fix leaves no
  cell without a load and no output open.

Group g22 lies beside the ring node's command logic, about 12 um from the
XNOR. No cell was added, removed, moved or resized.

Route
-----

A route of the whole database, as in the trial of r13, lets the detailed
router move neighbours and the clock trunks. The fix therefore routes its
changed nets alone. The edit step unroutes every net whose pins change and
writes the patched DEF. A scratch session reads that DEF, turns the other
43,976 nets into special wiring (880,678 wires and vias), and routes the
changed nets with the top layer at M3, raising it one layer at a time for a
net that does not close. The splice puts the routed nets into the patched
DEF and fails if any other net or section differs from release 1.2's DEF::

    eco: unrouted spare_g22_tielo_1_net
    eco: unrouted spare_g22_tiehi_1_net
    eco: unrouted _12354_
    eco: unrouted _36963_
    eco: unrouted eco_command_flush_n (new, no wiring yet)
    eco: unrouted eco_command_idle (new, no wiring yet)
    eco: unrouted _10118_
    eco: blocked the tracks beside 30844 clock wires
    eco: routing 7 nets on M2-M3
    eco: _10118_ closed on M2-M3, wires on M2 M3
    eco: no violation names a changed net
    eco: 43976 other nets match build/layout/6_final.def exactly
    eco: layers changed: M1 V1 M2 V2 M3

All seven nets closed on M2 and M3. M1 changes only where the new vias'
enclosures land on the cells' pins. The fix took 22 s, 37 s with the GDS,
and two runs gave the same DEF (sha256 46f73743...).

The first route did not block the clock tracks. Its new M2 wires ran beside
clknet_leaf_10_ring_clk, whose capacitance rose from 7.68 to 8.12 fF, and
ring_clk's earliest arrival at TT moved by 0.009 ps. That was enough to
change the figure as printed, 118.9 to 119.0 ps. The route now blocks one
track on each side of every clock wire on M2 to M7 for the scratch session
alone. The blockages overlap wiring that is already there in 50,298 places,
which the route counts apart from violations of the changed nets. Blocking
the layers above and below clock wires as well left the two tie nets with
no route, because an M3 clock wire crosses the spare row of g22. The
crossings that remain add 0.037 fF to clknet_leaf_10_ring_clk and move
ring_clk's earliest arrival at TT from 118.9446 to 118.9513 ps. Insertion
(122.1031 and 122.1035 ps), skew and sinks print the same at every corner,
and ``make status-fix-checks`` compares those, showing the earliest arrival
beside the base's.

Changed paths
-------------

Slack on the fix's extracted wires (the fix's own SPEF), func mode.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, SS
     - Hold, FF
   * - underflow_sync to status[5] through ``_39315_``
     - 611.6 ps (598.1 in release 1.2)
     - 91.1 ps (90.8)
   * - worst path into status[5]
     - 456.9 ps (from core_rst_n)
     - 36.3 ps (from the STATUS clear bit)
   * - through eco_command_idle and eco_command_flush_n
     - 18,562.6 ps
     - 108.6 ps
   * - through ``_36963_`` into the NAND
     - 18,562.6 ps
     - 112.0 ps

The two tie nets are constant and not timed.

Failures seen
-------------

- The base check on a copy of the DEF with its DIEAREA moved by 1 DBU::

      /tmp/h2scratch/changed/6_final.def: FAILED
      layout: /tmp/h2scratch/changed/6_final.def does not match eco/status_fix/base.sha256 and no fix is made

- The splice on a patched DEF with one coordinate of another net changed
  stopped with ``FAIL fix: net _10103_ differs``, and with a spare moved
  with ``section COMPONENTS differs``.
- The spare check with spare_g22_inv_2 left out of
  ``eco/status_fix/spares_used.txt``::

      FAIL spare_g22_inv_2/A is on eco_command_flush_n, not on a tie cell of spare_g22
      FAIL spare_g22_inv_2/Y drives 1 pins (_38477_)

  and with the tie cell left out,
  ``FAIL spare_g22_tiehi_1/H drives _39315_ outside spare_g22``.
- ``clock-tree-unchanged`` against a base timed with estimated parasitics
  reported all 12 rows as differing.

The trial of r13 (``make spare-trial``) runs with the new script on
release 1.2: frozen, equiv, rtl and routing passed, with 4 nets rerouted
where the whole-database route of r13 rerouted 5.
