r10: closing sign-off with written pins, ECO stage and recovered hold area
==========================================================================

This run took the layout from the sources to GDS and through the whole
sign-off with the changes since r06: every pin at a written position
(``pins/``), the scan ports timed in the flow as shift mode times them
(r09), a clock tree of buffers alone, the ECO stage after detailed routing
in place of the router's own repair (r07), and wider M8 and M9 straps.
``make signoff SIGNOFF_FLAGS=--record`` ran at commit 58450b2 in the working
folder and gave::

    SIGNOFF PASS frl_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: command and own checks passed

The run wrote ``signoff.csv`` anew, because setup slack and wire length had
moved more than 2% from the r04 record. The ECO stage found no miss on this
layout and wrote the routed database unchanged::

    func   ff     before      357.1        0.0       8.4        0.0      0      0      0
    shift  ff     before     4557.4        0.0       8.4        0.0      0      0      0
    repair rounds 0, cells added 0, resized 0, removed 0

IR drop
-------

A whole sign-off of the same layout with the 1.6 um straps of r06 failed
on VDD alone::

    fail drop/VDD: 2.1317 % (at most 2), 14.9 mV at clkbuf_2_1_0_core_clk (108.297, 64.53)

Feeding each bump at five points across its whole 16 um pad in place of
three gained only 0.02 points (2.11%), so the drop was not in the feed.
The M8 and M9 straps were widened to 2 um, the largest width that the
layers allow, and VDD came to 1.92% and VSS to 1.48%. The map below is the
worst VDD drop in each region of about 24 x 24 um (``scripts/ir_map.py`` on
sign-off's ``ir/VDD.voltage.csv``), in percent of 0.7 V. A dash marks a
region taken by a macro.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x (um)
     - 14
     - 38
     - 63
     - 87
     - 111
     - 135
     - 159
     - 184
     - 208
     - 232
   * - 109
     - 0.70
     - 1.09
     - 1.36
     - 1.41
     - 1.34
     - 1.22
     - 1.15
     - 1.66
     - 1.04
     - 0.99
   * - 85
     - 0.68
     - 1.00
     - 1.67
     - \-
     - 1.44
     - 1.25
     - 1.01
     - \-
     - 1.29
     - 1.60
   * - 62
     - 0.63
     - 1.22
     - 1.31
     - 1.66
     - 1.92
     - 1.32
     - 1.18
     - 1.47
     - 1.51
     - 1.68
   * - 38
     - 0.63
     - 1.15
     - 1.30
     - \-
     - 1.35
     - 1.14
     - 1.03
     - \-
     - 1.52
     - 1.73
   * - 14
     - 0.57
     - 0.97
     - 1.42
     - 1.45
     - 1.43
     - 1.34
     - 1.20
     - 1.69
     - 1.38
     - 1.49

The worst spot, 1.92% at (108.3, 64.5) um, lies in channel B against the
east edge of u_rb1, halfway up the reassembly stack. VDD has two bump rows
over the block (y = 33 and 83 um) where VSS has three, so each VDD bump
carries 1.5 times the current of a VSS bump, and the spot lies 19 and 31 um
from the two rows. The current there is the densest of the block: the 3 mW
that each reassembly macro counts, the write and read registers and half of
the raster in channel B, and a core_clk tree buffer (clkbuf_2_1_0_core_clk),
all switching every 941 ps. The power figures rest on the fakeram's
typical-only model, so the drop is an estimate. The next step, if the power
grows, is denser M7 straps over the stack or a third VDD bump row, which
the chip's bump plan would have to give.

Worst paths
-----------

``scripts/worst_paths.tcl`` timed the routed netlist with sign-off's own
parasitics (``parasitics/SS.spef`` and ``FF.spef``) under the sign-off
constraints of each mode. Slacks in ps.

.. list-table:: Setup at SS
   :header-rows: 1

   * - Group
     - Slack
     - Start
     - End
     - What limits it
   * - core_clk
     - 166.4
     - u_packer.merged_block_start
     - u_packer.u_enc0.scrambler[0]/D
     - one register fans out to the scrambler state of all four lanes
   * - core_clk
     - 171.6
     - u_control.threshold[1]
     - u_packer.hold_full/D
     - the pacing compare, which must close in one cycle
   * - core_clk
     - 174.1, 176.1, 185.9
     - u_packer.merged_block_start
     - u_enc0.scrambler[1], u_enc2.scrambler[0], u_enc1.scrambler[0]
     - the same fan-out as the first
   * - path delay
     - 166.3 to 181.8
     - core_rst_n
     - u_stage0.u_macro/addr_in[1], [4], [0], [5], deskew write address
     - the reset port's 941 ps bound through the reset fan-out, which
       test_mode lets reach every register
   * - sdi_clk
     - 3031.8
     - g_ingress[1] FIFO storage
     - scan_lockup_sdi_core/D
     - a scan link into its lockup latch, bounded as a crossing
   * - sdi_clk
     - 3339.2 to 3340.7
     - sdi_rx1_valid, sdi_rx0_data[42], [62], sdi_rx1_data[21]
     - port registers
     - the 3.0 ns input budget
   * - frl_clk
     - 1578.7
     - u_egress.tx3_data[22]
     - scan_lockup_frl_ring/D
     - a scan link into its lockup latch
   * - frl_clk
     - 1836.3 to 1874.3
     - u_egress.tx0_data[27], tx3_data[2], tx0_data[19], [26]
     - frl_tx ports
     - the 1.45 ns output budget
   * - ring_clk
     - 9241.3 to 9252.5
     - ring node registers and ring_rx_valid
     - ring_tx ports and u_ring.stage_valid[0]
     - the 10 ns ring budgets
   * - test_clk (shift)
     - 4443.0 to 4593.2
     - scan_lockup_core_frl, deskew, ingress and egress registers
     - u_lanes.u_wr_rst_sync.meta/SI and the lockup latches' D
     - the lockup latches, which pass data half a test_clk period later

.. list-table:: Hold at FF and SS
   :header-rows: 1

   * - Mode, corner
     - Slack
     - Start
     - End
     - What limits it
   * - func FF
     - 8.6 to 9.1
     - u_packer.merged_block_start, deskew and raster registers
     - SI of u_enc1.char_out[0], u_deskew start_valid and capture_pixels,
       u_raster.quads
     - scan links in core_clk, padded by the hold repair to its 5 ps margin
   * - func FF
     - 8.4 to 10.9
     - u_command_sync.hold[210], [4], [127], u_ring.slot_data[188],
       ring_rx_valid
     - SI of u_ring.slot_data[146], cmd_dropped and command_sync registers,
       u_ring.rx_enabled/D
     - scan links in ring_clk, and the ring input's 0 ns minimum budget
   * - func FF
     - 9.0 to 11.6
     - ingress FIFO storage, egress registers
     - SI of the next flop in the chain
     - scan links with hold buffer chains
   * - func SS
     - 23.5 to 34.7
     - deskew, packer, ingress, egress and command_sync registers
     - SI pins
     - the same scan links, 15 ps looser at SS
   * - shift FF
     - 8.4 to 9.0
     - u_command_sync.hold[210], deskew and ingress registers
     - SI pins
     - the same scan links, timed on one test clock
   * - shift SS
     - 23.5 to 26.7
     - deskew and raster registers
     - SI pins
     - the same scan links

Every hold end within 12 ps at FF is a scan link (an SI pin) or a port,
each padded to the repair margin, so hold slack at FF is the margin by
construction. No macro pin is among the worst paths of either kind, so none
of these figures rests on the fakeram's model. What would change next:

* core_clk setup: a copy of merged_block_start for each lane would take the
  fan-out off the worst path. It is not made, because 166 ps is 18% of the
  period and the copies would add registers for no target.
* The pacing compare is fixed by the architecture at one cycle. It keeps
  172 ps, so nothing is changed.
* The reset port bound: core_rst_n reaches the macro address muxes through
  the test-mode bypass. Its 166 ps needs nothing.
* Scan link hold: a larger hold margin in the flow would buy slack at FF
  for about one delay cell a link. It is not needed for sign-off.
* Scan port hold sets the shift clock window (``make shift-clock-window``),
  30 ps on this layout with sign-off's parasitics and 32 ps with the
  flow's. A hold margin of about 30 ps on the scan ports in the flow
  constraints would widen the window for a few delay cells. It was not made
  in this run, because the window already exceeds the 20 ps that the
  integration notes asked for before r08.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r10
   * - hold buffers on scan port paths
     - 89, 8.7 um2
     - 7, 0.6 um2
   * - hold buffers in all
     - 3,929, 329.3 um2
     - 3,733, 315.9 um2
   * - share of standard-cell area
     - 4.83%
     - 4.64%

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r10
   * - setup WNS, SS (sign-off)
     - 190.6 ps
     - 166.3 ps
   * - hold WNS, FF (sign-off)
     - 5.9 ps
     - 8.4 ps
   * - core_clk skew and insertion, SS
     - 67.8 ps, 280.0 ps
     - 62.3 ps, 291.0 ps
   * - IR drop VDD, VSS
     - 1.96%, 1.75%
     - 1.92%, 1.48%
   * - power at the workload
     - 49.0 mW
     - 48.9 mW
   * - placed cells, standard-cell area
     - 42,919, 6,822.7 um2
     - 42,307, 6,808.9 um2
   * - utilization after routing
     - 54.12%
     - 54.51%
   * - wire length
     - 329,742 um
     - 314,048 um
   * - SLVT share
     - 0.38%
     - 0.26%
   * - shift clock window
     - 16 ps (r08)
     - 30 ps
   * - hand-off views against sign-off, worst setup and hold
     - not run
     - within 5.8 ps and 0.2 ps

Setup lost 24 ps against r06, on a different tree and a different packer
placement after the pin change. Nothing was left unchecked by the command
or the project's own checks in this run.
