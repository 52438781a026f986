Integrating frl_bridge
======================

frl_bridge sits between the quad 12G-SDI receiver to the west and the HDMI
transmit PHY to the east, with the chip's register ring passing along its
north edge. This page lists what the chip around the block must provide.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/handoff/`` from the
1.0625 GHz block's layout, release 1.3's function with the deskew fix. The
1.33 GHz grade's views, built by ``make fast`` into ``build/fast/handoff/``,
and the power-recovery revision's, built by ``make lp`` into
``build/lp/handoff/``, carry the same contents under their own names
(frl_bridge_fast.gds, frl_bridge_lp_ss.lib and so on), and describe the
same cell frl_bridge with the same LEF and pin files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner or mode
   * - frl_bridge.gds
     - layout, cells merged in
     - all
   * - frl_bridge.lef
     - abstract with pins and blockages
     - all
   * - frl_bridge_ss.lib, frl_bridge_tt.lib, frl_bridge_ff.lib
     - timing model, without port drivers
     - SS, TT, FF, functional mode
   * - frl_bridge.v
     - routed netlist with clock trees and scan chains, without fillers
       and taps
     - all
   * - frl_bridge.spef
     - parasitics of the routed netlist
     - SS, TT and FF
   * - frl_bridge_func.sdc
     - constraints, scan link bounds included
     - functional
   * - frl_bridge_shift.sdc
     - constraints
     - scan shift
   * - pins_west.txt, pins_east.txt, pins_north.txt, pins_south.txt
     - pin order of each edge, with layer and position
     - all
   * - frl_bridge_spares.txt
     - spare cells with their cell, position and orientation
     - all

ASAP7 has one extraction corner, so the SPEF is a single file, and you read
it at SS, TT and FF alike.

The two SDC files stand alone on frl_bridge.v. They name ports, pins and
cells by their full names and hold plain numbers (ps and fF), with no
procedures or variables. Each exception carries its reason in ``-comment``
and in a comment line above it. Port delays count from a
``-reference_pin``, a port register whose clock arrival lies near the mean
of its tree at every corner. The files keep the port drivers and loads of
the specification, while the timing models are written without them,
because the chip's own drivers are timed at the chip level.

Time the block with on-chip variation and with the recovery, removal and
clock gate checks enabled, as its sign-off does. For shift mode, read the
kit's sequential Liberty with the condition ``(ENA) + (!ENA * SE)`` taken off
the CLK to GCLK fall arc of the ICG cells. With scan_en held high that
condition is true, and OpenSTA then drops the unconditional rise arc, so no
register behind a clock gate would be clocked.

``make handoff-check`` reads the views in a fresh timer session for each
mode and corner and fails on a missing or broken view, a warning about an
object, an unconstrained endpoint or a negative slack. It prints the worst
slacks beside those of the sign-off run on the same GDS. On the three
layouts of run r51 the views read setup slack within 6.4 ps and
hold slack within 1.1 ps of sign-off's, which extracts its own
parasitics. On an
earlier layout, with sign-off's SPEF in place of frl_bridge.spef, the two
agreed to 0.1 ps at SS in functional mode.

The 1.33 GHz grade
------------------

The grade (``frl_bridge_fast``) is the block's function with core_clk at
1.3333 GHz, for a chip whose system PLL runs faster. It fits the block's
place in the chip floorplan as it is: the LEF, the four pin files, the
supply pins on M9 and the bump points are the same, and the register ring,
the SDI and FRL port budgets, the other three clocks and the scan shift
clock of 100 MHz are the block's. To take it in place of the 1.0625 GHz
block, change the following.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0625 GHz block (r51)
     - 1.33 GHz grade (r51)
   * - core_clk
     - 1.0625 GHz (941.176 ps), 28.3 ps of setup uncertainty
     - 1.3333 GHz (750 ps), 22.5 ps of setup uncertainty
   * - views to swap
     - frl_bridge.gds, .v, .spef, _ss.lib, _tt.lib, _ff.lib, _func.sdc,
       _shift.sdc, _spares.txt
     - frl_bridge_fast.gds, .v, .spef, _ss.lib, _tt.lib, _ff.lib,
       _func.sdc, _shift.sdc, _spares.txt
   * - views that stay
     - frl_bridge.lef, pins_west.txt, pins_east.txt, pins_north.txt,
       pins_south.txt
     - the same files (frl_bridge_fast.lef is equal to frl_bridge.lef)
   * - power at the workload (estimate)
     - 49.5 mW
     - 56.6 mW
   * - static drop inside the block (estimate)
     - VDD 1.69%, VSS 1.64%
     - VDD 1.63%, VSS 1.39%
   * - shift clock window at the clock pins
     - 51 ps
     - 54 ps

The 22.5 ps of setup uncertainty is 3% of the period and is the whole
allowance for the clock source at the core_clk pin. The PLL's peak
cycle-to-cycle jitter, together with any error that the chip's clock
distribution adds ahead of the pin, must stay within it. Hold uncertainty
is 8 ps in both grades. The grade's timing, bench and power are signed off
at 750 ps only, and no period between the two grades' was run.

The grade draws 56.62 mW at the workload (run r51): 40.4 mW in the six
macros, whose clocks are not gated and scale with the frequency, 4.70 mW in
the clock trees and 0.8 mW of leakage. Its static drop is 1.63% on VDD and
1.39% on VSS, against the block's 1.69% and 1.64%, with four VDD and four
VSS M8 straps added halfway between the block's, inside the core. The M9
straps, which are the supply pins, and the bump points are unchanged, so
the chip's bump plan serves both grades. The drops of the levels add, so
with a chip budget of 2% per rail the grade leaves 0.37 points on VDD and
0.61 on VSS.

The power-recovery revision
---------------------------

The revision (``frl_bridge_lp``) is the block's function at 1.0625 GHz with
clock gates on the six macros and on 20 core_clk register banks. It fits
the block's place as the grade does: the LEF, the four pin files, the
supply pins, the bump points, the four clocks, the port budgets, the
register ring and the scan ports are the block's. Its figures here are those
of its sign-off run r51 and of the flow's estimates on the same layout.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0625 GHz block (r51)
     - Revision (r51)
   * - views to swap
     - frl_bridge.gds, .v, .spef, _ss.lib, _tt.lib, _ff.lib, _func.sdc,
       _shift.sdc, _spares.txt
     - frl_bridge_lp.gds, .v, .spef, _ss.lib, _tt.lib, _ff.lib,
       _func.sdc, _shift.sdc, _spares.txt
   * - views that stay
     - frl_bridge.lef, pins_west.txt, pins_east.txt, pins_north.txt,
       pins_south.txt
     - the same files (frl_bridge_lp.lef is equal to frl_bridge.lef)
   * - power at the workload (estimate)
     - 49.5 mW
     - 29.0 mW
   * - power with every clock gate open (estimate by the flow)
     - not estimated
     - 51.7 mW
   * - static drop at the workload (estimate)
     - VDD 1.69%, VSS 1.64%
     - VDD 1.39%, VSS 1.36%
   * - static drop with every clock gate open (estimate by the flow)
     - not estimated
     - VDD 1.75%, VSS 1.59%
   * - power in scan shift at 100 MHz (estimate by the flow)
     - not estimated
     - 25.4 mW
   * - shift clock window at the clock pins
     - 51 ps
     - 63 ps

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

The revision draws 29.03 mW at the workload (sign-off power at TT, run
r51). It is an estimate, because the macros have typical-only views. Of it,
18.0 mW are the 3 mW per macro that the specification counts, 3.1 mW the
macros' own Liberty power, 2.07 mW the clock trees, 4.2 mW the registers
and 1.7 mW the logic.

The workload is the testbench's workload run (``+test=workload +seed=1``),
which sign-off runs on the routed netlist. It lasts 110.8 us, or 117,653
core_clk cycles at 941.2 ps. Each of the four links sends 13 lines of 1,100
words, 960 of them active, with sdi_clk 0.5% fast (6.700 ns) and the links
skewed by 12, 6, 22 and 17 words. The lines cross a frame boundary (lines
2154 to 2159, then 0 to 6), and 12 line pairs reach the lanes as 4:2:0
quads, at 2,385 Mpixel/s. Four InfoFrame slots are loaded over the ring
beforehand and 8 packets are sent. Pixels come from a hash of the seed and
their position, so the data toggles more than real video would.

The gates open in these shares of the cycles (``make GRADE=lp
gate-count-routed`` on the routed netlist, r51). Each share includes the
116 cycles of the core reset at the start, in which every gate is open.

.. list-table::
   :header-rows: 1

   * - Macro
     - Cycles with ce high
     - Gate open
   * - u_rb0, u_rb1, u_rb2, u_rb3 (each)
     - 23,040
     - 19.7%
   * - u_stage0
     - 64
     - 0.15%
   * - u_stage1
     - 76
     - 0.16%

The banks' gates open in 9.9 to 11.6% of cycles, the packer's in 87.8% and
the staging registers' in 0.18%. ``make lp-estimates`` prints each gate's
share from sign-off's run of the workload, which holds every gate open for
146 cycles at its start, so it reads the staging macros at 0.18 and 0.19%.

Every gate open
~~~~~~~~~~~~~~~

Sign-off judges the workload alone, so the figures with every gate open are
estimates by the flow. Use them as the revision's worst case for the chip's
supply. Every gate is also open at the full core_clk rate while the core
reset is asserted, because the reset is ORed into every enable, and the
figure bounds that state as well, since it keeps the workload's data
activity.

``make lp-estimates`` reads the hand-off netlist, SPEF and functional SDC
with the kit's TT Liberty and the macros' typical views, takes each pin's
activity from the revision's sign-off run of the workload, and adds the
specification's 3 mW per macro. It first sums the workload as it ran,
which gives 29.08 mW, 0.19% above sign-off's figure. It reads the same
activity on the same layout, but the flow's SPEF and the hand-off
constraints in place of sign-off's own, and this agreement is the
estimate's calibration. It then makes every gate's output and the tree below
it toggle at the gate's input rate, the macros' clock pins included, with
the data activity as before, because the load enables behind the gates
still decide what each register takes.

.. list-table::
   :header-rows: 1

   * - Part, r51 (mW)
     - Workload
     - Every gate open
   * - macros, 3 mW each
     - 18.00
     - 18.00
   * - macros, Liberty (mostly the clock pins)
     - 3.06
     - 17.94
   * - clock trees and gates
     - 2.11
     - 5.15
   * - registers
     - 4.19
     - 8.93
   * - logic
     - 1.72
     - 1.72
   * - total
     - 29.08
     - 51.73

With every gate open the revision draws 2.3 mW more than the
1.0625 GHz block at the workload. The block's packer and staging gates,
which the revision keeps, still close there, and the revision's clock trees
draw 5.15 mW with every gate open against the block's 3.79 mW.

The same target then solves the static drop with the flow's grid analysis
(OpenROAD's, on the final DEF) at each power, with the layout flow's layer
resistances and sign-off's bump points. On r51's layout at the workload it
gives 1.34% on VDD and 1.32% on VSS, 0.05 and 0.04 points below sign-off's
1.39% and 1.36%, because the flow takes 0.336 and 0.356 ohms per square for M8 and M9
where sign-off takes 0.401 (on r40's layout, 0.401 brought the flow within
0.01 points of sign-off). Its other figures read low by about as much. With
every gate open it gives 1.75% on VDD, worst beside the lane storage's gates
at the east edge (227.6, 58.1 um), and 1.59% on VSS, worst beside the
core_clk hub (145.7, 61.6 um). The drops of the levels add, so with a chip
budget of 2% per rail this worst case leaves about 0.20 points on VDD and
0.36 on VSS with sign-off's resistances.

Scan shift
~~~~~~~~~~

Each gate takes scan_en as its test enable, so shift opens all 28 of them,
and the tester clock reaches every register and all six macros, as in
the block. With every register and macro output and every scan input
changing in half the shift cycles, the other inputs held and the resets
released, the revision draws 25.4 mW in shift at 100 MHz (r51, estimate by
the flow, ``make lp-estimates``). Of it, 18.0 mW are the 3 mW per macro that
the specification counts, 2.4 mW the macros' Liberty power, 0.7 mW the
clock trees, 2.3 mW the registers and 2.0 mW the logic. The flow's grid
analysis gives 0.85% of static drop on VDD and 0.74% on VSS in shift.

Renewing the figures
~~~~~~~~~~~~~~~~~~~~

``make lp-estimates`` runs on the final layout after ``make lp-signoff``,
and stops if that sign-off run was made on another DEF. Its inputs can be
moved with ``ESTIMATES_LAYOUT``, ``ESTIMATES_HANDOFF``, ``ESTIMATES_SIGNOFF``
and ``ESTIMATES_DIR``. It also stops if its workload sum falls more than 2%
from sign-off's, and it says when its drop at the workload lies more than
0.3 points from sign-off's, in which case it prints sign-off's drop scaled
by power in place of its own, marked as a scaling.

Pin orders
----------

Every signal pin sits at a written position on its edge, listed in
``pins/west.txt``, ``pins/east.txt``, ``pins/north.txt`` and
``pins/south.txt`` and summarized by ranges in ``interface.rst``. The hand-off
pin files are written from the final layout, and ``make handoff`` stops if
they differ from the lists. SDI and FRL pins are on M4 and the ring, clock
and test pins of the north and south edges on M5, every second track apart
(0.096 um). Links and lanes run from 0 in the north to 3 in the south, each
with its valid first and then its data bits from bit 0. sdi_clk and frl_clk
sit on the middle track of their edges, between links or lanes 1 and 2, with
their resets one slot north. Design the SDI receiver's channel and the PHY's
abutment against these lists. A change of the lists is a change of the
block's interface.

Clocks
------

Drive each clock port from its own source. The four clocks are asynchronous
to each other, and the block makes no assumption about their phases.

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Frequency
     - Timed at
     - What was run
   * - core_clk
     - system PLL
     - 1.0625 GHz
     - 941.176 ps, 28.3 ps setup uncertainty
     - sign-off and every bench run
   * - sdi_clk
     - SDI receiver, recovered, shared by the four links
     - 148.5 or 148.35 MHz
     - 6,734 ps, which covers 148.35 MHz (6,741 ps)
     - workload at 6,700 ps (0.5% fast), a run at 148.35 MHz, random runs
       from 6,700 to 6,745 ps
   * - frl_clk
     - HDMI PHY
     - 277.78 MHz
     - 3,600 ps
     - sign-off and every bench run
   * - ring_clk
     - chip register ring
     - 50 MHz
     - 20,000 ps
     - sign-off and every bench run

The link carries video for 96% of each line at 148.5 MHz (``plan.rst``), so
an sdi_clk more than about 4% fast would let the pacing backlog grow from line
to line and end in a buffer overflow. The bench shows delivery and a
constant SDI-to-FRL delay up to 0.5% fast only.

Resets
------

Each reset port is asynchronous and active low. Hold it low for at least its
minimum length with every clock running. A reset may come at any time, alone
or with others, and the ports may be asserted and released in any order. The
testbench's reset sweep asserts random sets of them at their minimum lengths
in mid-traffic, so they release in varied orders. Each domain counts the end
of its reset from the synchronized release, two cycles of its clock after the
port goes high. Every crossing is flushed on both sides when either side is
reset, and ``plan.rst`` gives what each reset clears and flushes.

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum length
     - Clears
   * - core_rst_n
     - 60 ns (3 ring_clk cycles)
     - deskew, raster, packer, staging control and the core ends of the ring
       channels, and flushes the ingress FIFOs, lane FIFO and ring channels
   * - sdi_rst_n
     - 21 ns (3 sdi_clk cycles)
     - the port registers, and flushes the ingress FIFOs
   * - frl_rst_n
     - 11 ns (3 frl_clk cycles)
     - egress, and flushes the lane FIFO
   * - ring_rst_n
     - 60 ns (3 ring_clk cycles)
     - ring node and register file, and flushes the ring channels

Scan
----

The block has 16 scan chains on scan_in and scan_out, and clock gates whose
test enable is scan_en. In shift mode the chip's clock controller drives the
tester clock into all four clock ports.

Capture cycles must pulse only one clock port at a time, with the other three
held low. With all four pulsed together, a functional crossing can capture a
value that changed in the same cycle, because the four trees have different
insertion delays and crossings carry no hold check. The block's sign-off does
not cover capture, so the test patterns must follow this rule.

Shift clock
-----------

During shift, each of the four clock ports must see the tester clock within
48 ps of every other port, measured at the block's pins. That window serves
all three layouts: ``make shift-clock-window`` (with ``GRADE`` unset, fast
or lp) measures each layout's window at FF and SS and fails below 48 ps.
The bound is set by the hold budgets of the scan ports, which count from the
block's mean clock arrival, the clock pin of a register near the mean over
all four trees. A scan input fails first when its own domain's port is late,
and a scan output when its domain's port is early. The scan links between
domains pass through lockup latches and tolerate about 4.4 ns, which is why
frl_clk, whose chains reach no scan port, can move much further. Every scan
port keeps 35 ps of hold in shift mode, which the layout's ECO stage pads
where needed, and the grade's and the revision's layout constraints give
every scan input the 48 ps window as hold as well, so their windows do not
rest on which register shift mode counts from.

The table gives how far one port can move with the other three balanced,
at FF with the layout flow's parasitics (run r51). The windows at SS are
wider: 115 ps for the block, 121 ps for the grade
and 144 ps for the revision.

.. list-table:: Window at FF (r51), ps
   :header-rows: 1

   * - Port
     - Block, early and late
     - Grade, early and late
     - Revision, early and late
   * - core_clk
     - 60 and 51
     - 94 and 54
     - 100 and 63
   * - sdi_clk
     - 51 and 62
     - 75 and 94
     - 63 and 66
   * - frl_clk
     - 4,578 and 4,634
     - 4,561 and 4,643
     - 4,544 and 4,657
   * - ring_clk
     - 54 and 60
     - 54 and 103
     - 66 and 95

The window check times shift mode as OpenSTA does, which passes no edge
through a clock gate whose test enable is held, so the registers behind the
clock gates (the packer's and staging's in every layout, all 28 gates' in
the revision) take no part in it. Sign-off times them, and its shift hold
passes in all three layouts, but how far their clock ports may move is not
measured.

Sink requirements
-----------------

The block sends each 8K line pair as 2x2 quads in column order, not one line
at a time as HDMI 4:2:0 normally does. The sink, or the PHY's receiver
partner, must accept that order. This is open at chip level.

A line start or frame start marker precedes every line pair and carries its
line number. After a flush the stream restarts at block position 0, and idle
words (36 bits of 0) carry no characters.

Spare cells and metal-only fixes
--------------------------------

The block carries 39 groups of spare cells, so that a fix found after
tape-out can change the wiring layers alone. frl_bridge_spares.txt lists
every spare by name (``spare_g<group>_<cell>_<index>``) with its cell, the
lower left corner of its place in um and its orientation as DEF writes it.
Each group fills about 4.2 um of two adjacent rows.

.. list-table:: One spare group, all cells LVT
   :header-rows: 1

   * - Row
     - Cells
   * - lower
     - 2 SDFHx1, 2 BUFx2, 2 INVx1, TIELOx1, TIEHIx1
   * - upper
     - 2 NAND2xp5, 2 NOR2xp33, AOI21xp5, OAI21xp5, AOI22xp5, OAI22xp5,
       XOR2xp5, XNOR2xp5, AO22x1, 2 INVx1, TIELOx1, TIEHIx1

Every input of a spare is on one of the two tie cells of its own group and
row, and every output is open. A spare flop has its clock tied low, so no
clock tree reaches it, and its D, SI and SE are tied as well. ASAP7 has no
two-input mux, so AO22x1 with one of the spare inverters on the select
serves as one. Every register of the block lies within 30 um (Manhattan) of
a group's centre, and the ring node, core control and the packer head have
a group beside them.

Each of the three layouts has its own 39 groups, placed from its own
placement, and uses none of their cells. Release 1.3 was such a fix, on
release 1.2's layout, with three spares of group g22.

To ask for a metal-only fix, send the change as an edit of frl_bridge.v:
the nets to cut, the spares to use by their names in frl_bridge_spares.txt,
and the new connections. The fix is made on the released database by an
edits file for ``make metal-eco`` (``eco/status_fix/edits.tcl`` is the one
of release 1.3), which frees the spares that it takes from their tie cells
and reconnects them. The changed nets are then routed alone, from M2 with
the top layer as low as closes, while every other net is held as it was
and no new wire runs beside a clock wire, and their wiring is spliced into
the released DEF. Its sign-off configuration holds the cells, their places,
the pins, the outline, the clock trees and every layer above the changed
ones to the release (``[frozen]``), and proves the new netlist equal to the
changed RTL. Release 1.3 changed the masks M1, V1, M2, V2 and M3 only. A
fix starts from a final DEF that rebuilds to its hash in
``eco/deskew_fix/`` (``make grade-final-check``). You
then receive a new GDS, netlist, SPEF, timing models and constraints. The
LEF and the pin files stay as they are.

Power
-----

The block draws 49.48 mW at the workload (run r51), of which the six macros'
3 mW each and their Liberty power make 36.0 mW and the clock trees 3.79 mW.
The macro figures rest on the fakeram's typical-only model, so power and
drop are estimates.

The supply pins are the M9 straps, 2 um wide at a 25 um pitch. Sign-off
feeds them from bump rows on the rails' own M8 straps, 50 um apart for each
rail and staggered by 25 um, with a bump every 50 um along a row, each at
three points across its 16 um pad (``signoff/frl_bridge.power.toml``,
written by ``scripts/power_sources.py``). VDD then has two rows over the
block and VSS three. Place the chip's bumps the same way, or time the drop
again with your own bump plan.

With these bumps the block's own static drop is 1.69% on VDD and 1.64% on
VSS (run r51), against its limit of 2% of 0.7 V per rail. The drops of the
levels add, so the chip's drop from its supply to these bumps comes on top.
If the chip's budget per rail is 2% in all, the block leaves it 0.31 points
on VDD and 0.36 on VSS. A wider budget at chip level, or a third VDD bump
row over the reassembly stack, would give more room.
