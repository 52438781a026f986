# yampa-frl

frl_bridge is the SDI-to-HDMI 2.1 fixed-rate-link bridge core of an 8K
monitoring converter, in ASAP7. Four 12G-SDI links arrive on the west edge,
each a 4K sub-image in two-sample interleave. The block aligns them by line
number in four reassembly buffers, rebuilds each 8K line pair, averages its
chroma to 4:2:0, and sends it east as 18-bit characters with RS(255,251)
parity on four FRL lanes. A register ring on the north edge configures it and
loads its InfoFrames. The core clock is 1.0625 GHz, and the block holds
44,376 placed cells, 897 of them spare cells, and six SRAM macros. A
second speed grade of the same function runs the core clock at 1.3333 GHz in
the same outline, and a power-recovery revision runs it at 1.0625 GHz with
clock gates on its macros and idle register banks, at 29.0 mW against
49.5 mW.

![Placed layout: macros outlined, registers coloured by unit, spare groups in magenta, pins in red](doc/layout.png)

The picture shows the 1.0625 GHz block's final layout (run r51) without its
wires. Registers are coloured
by unit: ingress blue, deskew teal, raster green, packer orange, staging
violet, lane FIFO and egress red, ring node and control brown, hold buffers
dark grey. The 39 spare groups are the short magenta bars. Other logic is
light grey, and the pins are red ticks on the edges. The core_clk tree is
drawn for release 1.2 in [doc/plan.rst](doc/plan.rst) (Core clock tree),
and the 1.33 GHz grade's and the revision's layouts of r51 in
[runs/r51-signoff.rst](runs/r51-signoff.rst).

**Release 1.5.1** is commit a0654ef. It mends a deskew defect of release
1.3's RTL in all three configurations, each synthesized and laid out anew
for release 1.3's place ([Changes in release
1.5.1](#changes-in-release-151)). A line pair that can no longer complete,
because sdi_rst_n flushed a link or a link cut its line short, now ends as a
line error, and the next line pair whose line start every link counts is
sent. A line that one link loses, misnumbers or counts alone sets
LINE_ERROR instead of OVERFLOW on the links that delivered their words.
`make signoff
SIGNOFF_FLAGS=--release FAST_SIGNOFF_FLAGS=--release
LP_SIGNOFF_FLAGS=--release` from a clean checkout of it beside the locked
limits (run r52, 2 h 12 min, with the three layouts built side by side
first) gave SIGNOFF PASS for the 1.0625 GHz block, the 1.33 GHz grade and
the revision, with nothing open; every one of the project's own checks
passed on all three, and each final DEF matched its hash
([runs/r52-release.rst](runs/r52-release.rst)). CI took 13 min 54 s on a
clean clone of commit 3c83ae5 with the release run beside it, and 12 min
24 s alone on a clean clone of 8b90e72, the commit that records r52. The block now
carries release 1.3's status fix in its own synthesis, so the metal-only
change on release 1.2's layout leaves the build. The commits after a0654ef
change no part of any layout.

**Release 1.5** is commit ebc814c. It adds the power-recovery revision of
the 1.0625 GHz block (`frl_bridge_lp`, `make GRADE=lp`): release 1.3's
function with clock gates on the six macros and on 20 core_clk register
banks, synthesized and laid out anew for release 1.3's place in the chip
floorplan ([Changes in release 1.5](#changes-in-release-15)). It draws
28.98 mW at the workload against release 1.3's 49.6 mW, and 2.02 mW of
clock power against 3.87 mW. `make signoff SIGNOFF_FLAGS=--release
FAST_SIGNOFF_FLAGS=--release LP_SIGNOFF_FLAGS=--release` from a clean
checkout of it beside the locked limits (run r48, 2 h 25 min) gave SIGNOFF
PASS for release 1.2's layout, the fix, the 1.33 GHz grade and the
revision, with nothing open; every one of the project's own checks passed
on all four, and each final DEF matched its hash
([runs/r48-release.rst](runs/r48-release.rst)). CI took 9 min 8 s on a
clean clone of the commit that records r48.

**Release 1.4** is commit 41129a2 (run r37). It holds two speed grades of
this block for the same place in the chip floorplan: release 1.3, at
1.0625 GHz, as released, and the 1.33 GHz grade (`frl_bridge_fast`),
release 1.3's function laid out anew with core_clk at 750 ps ([Changes in
release 1.4](#changes-in-release-14)). Both stay released designs, and
release 1.5's run rebuilds and signs them off again.

**Release 1.3** is commit 031b670 (run r30). It is release 1.2's layout
with a metal-only fix of two register-ring defects, made with spare cells
([Changes in release 1.3](#changes-in-release-13)). The fix starts only
from a final DEF with release 1.2's hash (`eco/status_fix/base.sha256`), and
`make status-fix` at commit ebc814c, the last that builds it, rebuilds both
byte for byte. **Release 1.2** is commit a7ced5d (run r26). **Release 1.1** is commit 8c58e25 (run r16)
and **release 1.0** commit 92068af (run r11). `make release-1.2`, `make
release-base` (1.1) and `make release-1.0` rebuild each one's final layout
from its commit in `build/release-<n>/`, checked against the hash of the
DEF taken at its release.

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and
pin orders are in [doc/interface.rst](doc/interface.rst), the review of the
plan and the analysis of the surviving mutants are in
[doc/design_review.rst](doc/design_review.rst), the notes for chip
integration are in [doc/integration.rst](doc/integration.rst) and the
one-page hand-off note for release 1.3, the grade and the revision is [doc/handoff.rst](doc/handoff.rst).
The runs that decided something are in [runs/](runs/README.rst). The tools
that run each step are listed in [tools/README.rst](tools/README.rst).

## Changes in release 1.5.1

Release 1.3's deskew lost a whole, correctly numbered line pair in two
cases, and set OVERFLOW on links that had delivered every word in two more
([runs/r49-deskew-fix-cases.rst](runs/r49-deskew-fix-cases.rst)):

| Case | Release 1.3 | Release 1.5.1 |
|---|---|---|
| sdi_rst_n while a line pair is read, one link 131 words behind | next line pair lost, STATUS 0x1F | next line pair sent with a frame start, 0x10 |
| a line cut short on one link | next line pair lost, 0x1F | next line pair sent, 0x10 |
| a line lost or misnumbered on one link | 0x07 or 0x0F, no LINE_ERROR | 0x10 |
| LINK_EN or a reset's release between skewed links | 0x08 | 0x10 |

In each case one link's buffer filled behind a read pointer that waited on
a line that could no longer be matched. The fix
([doc/plan.rst](doc/plan.rst), Deskew) ends a line pair as a short line when
one buffer is full while another link has written no word at the raster's
address, and drops a link's oldest line-start entry when the buffer fills
from it while no pair is read. Both set LINE_ERROR and no OVERFLOW. A skew
beyond 160 words and a stream stopped by THRESHOLD 0 or 1 still set
OVERFLOW.

- **Sources**: the fix is a patch (`eco/deskew_fix/rtl.patch`), applied
  after the status fix's patches to a copy of rtl/ in `build/src/`, and
  after the revision's clock gates in `build/lp/src/`. Its bench cases
  (`eco/deskew_fix/tb.patch`) sit in the `resets` and `line_errors` runs;
  each fails on release 1.3's RTL and passes with the fix.
- **Layouts**: all three configurations are synthesized and laid out anew by
  the same scripts, with their trunk and spare lists regenerated. The 1.0625
  GHz block takes release 1.3's die (`FLOORPLAN_DIE`) and holds its ingress
  FIFOs to the west band, as the floorplan plans and the grade does: left to
  the placer they moved into the reassembly channels, and core_clk read 45.6
  ps of skew at SS against 41.4 ps with the band (run r50). The grade and
  the revision keep their settings. `eco/deskew_fix/main.sha256`,
  `fast.sha256` and `lp.sha256` hold the final DEF hashes, which `make
  grade-final-check` compares.
- **Drop-in**: the frozen checks hold the block's ports, pins, pin order and
  outline to release 1.1's, and the grade's and the revision's to the
  block's; `grade-abstract-check` finds the grade's and the revision's LEF
  and pin files equal to the block's.
- **Status fix**: release 1.3's metal-only change on release 1.2's layout
  leaves the build and CI, because the block is laid out anew with both
  fixes. Its edits, patches and configuration stay in `eco/status_fix/` and
  `signoff/frl_bridge_status_fix.toml`, and run at commit ebc814c.
- **Shift clock window**: the check now fails below 48 ps at FF or SS, the
  figure that the integration notes promise the chip, and fails on
  `tests/cases/shift_window_below_floor`. The grade's first layout with the
  fix read 45 ps at FF, so the grade's layout constraints
  (`constraints/fast/layout.sdc`) now give every scan input that window as
  hold in the flow, as the revision's do.

| Figure (r51, previous release in brackets) | 1.0625 GHz block (r30) | 1.33 GHz grade (r36) | Revision (r47) |
|---|---|---|---|
| setup at SS | +191.3 ps (+167.1) | +75.3 ps (+75.5) | +178.6 ps (+212.0) |
| hold at FF | +7.1 ps (+7.2) | +6.8 ps (+6.1) | +4.3 ps (+5.8) |
| hold buffers | 5.35% (4.32%) | 5.01% (4.99%) | 4.08% (4.78%) |
| core_clk skew and insertion at SS | 41.4 and 288.0 ps (42.6 and 288.2) | 47.7 and 292.7 ps (42.5 and 290.3) | 52.9 and 306.1 ps (44.4 and 299.1) |
| power at the workload (estimate) | 49.48 mW (49.59) | 56.62 mW (56.81) | 29.03 mW (28.98) |
| static drop, VDD and VSS (estimate) | 1.69% and 1.64% (1.74% and 1.49%) | 1.63% and 1.39% (1.66% and 1.62%) | 1.39% and 1.36% (1.25% and 1.28%) |
| placed cells | 44,376 (43,126) | 43,271 (43,093) | 43,726 (44,168) |
| shift clock window at FF | 51 ps (52) | 54 ps (48) | 63 ps (77) |

Open in release 1.5.1, each inside the specification's limits:

- The revision's core_clk tree, derived anew from the new placement, reads
  52.9 ps of skew and 306.1 ps of insertion at SS, against release 1.5's
  44.4 and 299.1 ps and release 1.2's aim of 42.6 and 288.2 ps, and u_rb2's
  clock now leads its input registers by 0.1 ps at SS. The tree was not
  closed again
  ([runs/r50-deskew-fix-layouts.rst](runs/r50-deskew-fix-layouts.rst)). The
  grade's reads 47.7 and 292.7 ps against its release's 42.5 and 290.3 ps.
- Hold buffers take 5.35% of the block's cell area against release 1.3's
  4.32%, and 5.01% of the grade's. In the block the reassembly macros lead
  their input registers by 7.5 to 9.7 ps at FF against 11 to 16 ps, so the
  macro inputs take 3.23% (r50).
- The bench cases' weaknesses listed in
  [runs/r49-deskew-fix-cases.rst](runs/r49-deskew-fix-cases.rst): in the
  lost-line and enable cases only STATUS tells release 1.3 from the fix, and
  the reset case does not count the groups that the cut line pair keeps.

## Changes in release 1.5

Release 1.3 spends 17.2 of its 49.6 mW in the six macros' clock pins, which
charge on every edge whether the macro is enabled or not, and 3.87 mW in its
clock trees. The power-recovery revision (`frl_bridge_lp`,
[doc/plan.rst](doc/plan.rst), Power recovery) gates each macro's clock with
its ce (ICGx4, because an ICGx1 cannot drive a macro pin), and gates 20
core_clk banks that load in 10 to 12% of cycles: deskew's capture and write
registers of each link, the raster's read data and quads, and the lane
storage in four groups of eight words. The load enables stay behind the
gates, so cell area grows by the gates alone. Shift (scan_en) and the core
reset open every gate.

- **Built with** `make GRADE=lp` (or `make lp`) from release 1.3's RTL with
  the status fix's patch and the revision's own (`grades/lp/rtl.patch`),
  with the settings of `grades/lp/grade.mk`, in `build/lp/`. Its sign-off
  configuration (`signoff/frl_bridge_lp.toml`) includes the locked limits
  of the 1.0625 GHz block with two goals added: power at most 38.0 mW and
  clock power at most 3.42 mW at the workload.
- **Equal to release 1.3**: the die and core, the 576 signal pins and their
  order, the LEF, the supply pins and bump points, the grid, the six macros'
  places, the function (the bench runs unchanged, equivalence proves the
  netlist equal to the revision's RTL, and a property proof for each kind of
  gate shows that no register or macro misses an enabled cycle), the clocks
  and the port budgets. `make GRADE=lp grade-abstract-check` finds the LEF
  and pin files equal.
- **Different**: power (28.98 mW against 49.6), clock power (2.02 mW
  against 3.87), placed cells (44,168 against 43,126) and cell area
  (6,968.1 against 6,899.6 um2), hold buffers (4.78% against 4.32%), the
  core_clk tree (a buffer after each gate, the gates on the west branches,
  its own trunk list `trunk/lp/core_clk.txt`), the scan chains (each gate's
  registers in runs of their own), the static drop (1.25% and 1.28%
  against 1.74% and 1.49%), and the Liberty, netlist, SPEF, SDC, GDS and
  spare list, named `frl_bridge_lp*` around the same cell frl_bridge.
- **Released layout**: `grades/lp/final.sha256` holds the revision's final
  DEF hash at release 1.5, which `make GRADE=lp grade-final-check` at that
  commit rebuilds and compares.

| Power at the workload (sign-off, TT, estimate) | Revision (r47) | Prediction (r38) | Release 1.3 (r38) |
|---|---|---|---|
| total (power_mw, goal 38.0 or less) | 28.98 mW | 28.87 mW | 49.59 mW |
| clock trees (clock_power_mw, goal 3.42 or less) | 2.02 mW | 2.10 mW | 3.87 mW |
| macro clock pins | 2.29 mW | 2.26 mW | 17.16 mW |
| macros as the specification counts them | 18.00 mW | 18.00 mW | 18.00 mW |
| registers | 4.18 mW | 3.97 mW | 8.03 mW |

The closure's fixes were measured together: from the first pass (r40) to
r47 power fell by 0.14 mW and clock power by 0.11 mW, with 1,870 hold
buffers fewer and the ungated leaves 0.13 mW lower, while the trees below
the gates, now behind a buffer each, rose by 0.04 mW
(`scripts/power_table.py` on each run's sign-off report).

With every gate open, the chip's worst case for its supply, the flow
estimates 51.8 mW and a static drop of 1.87% on VDD and 1.51% on VSS,
about 0.05 points below what sign-off's resistances would give (`make lp-estimates`,
[doc/integration.rst](doc/integration.rst), The power-recovery revision).

Closed in release 1.5: the power table and workload counts of release 1.3
(r38), the choice of gates with their predicted saving, the RTL patch with
its gate proofs (each seen failing with an enable that drops a cycle), the
gated edge count on the routed netlist (seen failing with a gate held
open), the trunk generator taught the gate kinds (r39), the first full pass
(r40), and the closure (r42, r43, r47): the gated banks' extra tree levels
removed by a buffer after each gate, hold buffers from 6.66% to 4.78% by
chains that keep each gate's registers together, the staging macros' leads
into release 1.2's range, and the shift clock window from 36 ps to 77 ps by
giving every scan input the window as hold in the flow.

Open in release 1.5, each after three attempts, with its cause
([runs/r47-lp-closure.rst](runs/r47-lp-closure.rst)):

- core_clk insertion 299.1 ps and skew 44.4 ps at SS, against release 1.2's
  288.2 and 42.6 (limits 350 and 80). A bank gate and its buffer take about
  60 ps where a register tap takes 34, so the registers behind the west
  branches' gates arrive last.
- Macro leads of u_rb0, u_rb1 and u_rb3 (27.4 to 30.3 ps at SS, 17.4 to
  21.1 at FF) above release 1.2's 26 and 16 ps, and u_rb2's (11.3 and
  10.0 ps) below 14 and 11. A delay buffer moves a lead by about 20 ps at
  SS, more than the range is wide.
- Hold buffers 4.78% against release 1.2's 4.32% (the specification's limit
  is 8%). The macro inputs, the SDI ports and the staging-to-packer paths
  take the difference; the scan links take half of release 1.2's.
- The shift clock window check times shift mode as OpenSTA does, which
  passes no edge through a clock gate whose test enable is held, so the
  registers behind the gates (the packer's and staging's in every layout,
  all 28 gates' in the revision) take no part in the window. Sign-off
  times them, and their shift hold passes.

## Changes in release 1.4

The 1.33 GHz grade runs core_clk at 1.3333 GHz (750 ps, 22.5 ps of setup
uncertainty) for a chip whose system PLL runs faster. It is release 1.3's
RTL, the status fix's patch applied, synthesized whole at 750 ps with LVT
and SLVT and laid out by the same scripts as release 1.2 with the settings
of `grades/fast/grade.mk` (`make GRADE=fast`, in `build/fast/`):

- **Equal to release 1.3**: the die and core, the 576 signal pins and
  their order, the LEF, the M9 supply pins and the bump points, the six
  macros' places and orientations, the function, the other three clocks,
  the port budgets, the register ring and the scan shift clock. The
  sign-off frozen check holds ports, pins, pin order and outline to release
  1.3's final DEF, and `make GRADE=fast grade-abstract-check` finds the LEF
  and the pin files equal.
- **Different**: core_clk and the constraints that follow its period
  (`constraints/fast/`), the Liberty, netlist, SPEF, SDC, GDS and spare
  list (named `frl_bridge_fast*`, around the same cell frl_bridge), power
  (56.8 mW against 49.6) and the static drop (1.66% on VDD against
  1.74%), placed cells (43,093 against 43,126), and the shift clock window
  (48 ps against 52).
- **Grid**: four VDD and four VSS M8 straps more, halfway between release
  1.3's, inside the core, because the east edge read 2.11% of drop with
  release 1.3's grid (r32). The M9 straps and the bumps are unchanged.
- **Placement**: each link's ingress FIFO is held to its quarter of the
  west band during global placement, which gave 42.5 ps of core_clk skew
  against 48.7 ps with the placer's own placement (r34).
- **Lists**: the grade's own core_clk trunk (`trunk/fast/core_clk.txt`, ten
  register taps) and spare list (`spares/fast/spares.txt`, 39 groups),
  from the generators of release 1.2.
- **Core reset fan-out**: measured on the final layout and left to the
  buffering of synthesis and repair, since it keeps more margin than the
  rest of core_clk (`make GRADE=fast reset-fanout`, r35).
- **Released layout**: `grades/fast/final.sha256` holds the grade's final
  DEF hash at release 1.4, which `make GRADE=fast grade-final-check` at that
  commit rebuilds and compares.

## Changes in release 1.3

Two defects of release 1.2's RTL are fixed, and you see the change at the
register ring (`doc/interface.rst`, Registers and Commands):

- A write of CMD, STATUS, SLOT_INDEX or SLOT_DATA while the core end is in
  reset, or within two ring_clk cycles of its release, was acknowledged and
  lost, with CMD_BUSY 0 and no CMD_DROPPED. CMD_BUSY now reads 1 until the
  core end can take a command, so such a write is ignored and sets
  CMD_DROPPED, as any guarded write does while a command is in flight.
  CMD_BUSY reads 0 again within three ring_clk cycles of the core's release.
- UNDERFLOW was set only when an underflow began, so a clear during a
  continuing underflow left it at 0 while the lanes still sent idle words.
  It is now set from the underflow level in every cycle of an underflow.

The fix is an ECO on release 1.2's routed database, so rtl/ and the flow stay
as released. The RTL and bench changes are patches in `eco/status_fix/`,
which make applies to copies under `build/eco/status_fix/`. The edits file
(`eco/status_fix/edits.tcl`) takes spare_g22_nand2_0 and spare_g22_inv_2
for the command guard and ties the B input of the underflow edge detector's
XNOR to the group's high tie spare_g22_tiehi_1. No cell is added, removed,
moved or resized. The seven changed nets are routed alone on M2 and M3 with
every other net held, so the masks that differ from release 1.2 are
**M1, V1, M2, V2 and M3** (M1 only at the new vias' landings); V3 to M9 are
unchanged, which the sign-off frozen check holds
([runs/r28-status-fix-route.rst](runs/r28-status-fix-route.rst)). Of the
897 spare cells 894 are left as they were: group g22 keeps 20 of its 23
cells unused, and the other 38 groups all 23 each. The bench cases of both
defects failed on release 1.2's RTL and pass on the fix
([runs/r27-status-fix-cases.rst](runs/r27-status-fix-cases.rst)).

The specification now also states what the block already did where it was
silent: an acknowledged frame for this node sets MALFORMED, STATUS and
STATE reset with the core and keep their copy through a long core reset,
STATE follows CMD_BUSY within 16 ring_clk cycles, LINE_WORDS changes safely
only with LINK_EN cleared around the two writes, and THRESHOLD below 18
stops or starves the stream. The bench checks each of them in its existing
runs on release 1.2 and on the fix.

## Changes in release 1.2

Release 1.2 keeps the RTL, the function, the placement and the spare cells
of release 1.1 and builds the top of the core_clk tree from a plan. In
release 1.1 the tree builder had moved the top of the tree when
legalization shifted a few hundred cells around the spares, which took
core_clk to 79.1 ps of skew and FF hold to +2.9 ps
([runs/r18-core-clk-cause.rst](runs/r18-core-clk-cause.rst)).

- A written trunk (`trunk/core_clk.txt`, derived by `make trunk` from the
  scan-stage layout): a root at the pin, a hub in the free column, four
  branches and ten register taps at the mean of their registers, the two
  clock gates moved to the mean of the registers they gate and fed from taps
  of their own, and a buffer at each macro clock pin. The builder builds only
  the leaves, in LVT. [doc/plan.rst](doc/plan.rst) (Core clock tree) derives
  it and its budget per level
  ([runs/r19-core-clk-trunk.rst](runs/r19-core-clk-trunk.rst)).
- The same clock stage on release 1.0's placement gives a tree within 4 ps
  of skew and 1 ps of insertion, every trunk cell at the same time
  (`make clock-swing`, [runs/r20-two-placements.rst](runs/r20-two-placements.rst));
  the stage of release 1.1 moved by 11 and 70 ps.
- The ECO stage repairs hold up to 5 ps at every corner, and gives every
  scan port 35 ps of hold in shift mode, which widens the shift clock window.
- A leaf balance after the ECO stage changes single buffers of the sdi_clk,
  frl_clk and ring_clk trees in place (flavour, or a size whose input vias
  still land), one tree a stage, and keeps a result only where no figure of
  the tree gets worse. It brings all three to release 1.1's skew and
  insertion or below at every corner, which the wires alone had moved by
  up to 1.1 ps ([doc/plan.rst](doc/plan.rst), Other clock trees).
- Mutant 15's equivalence now rests on a property proof that the
  repository runs (`make gate-proof`,
  [runs/r17-gate-proof.rst](runs/r17-gate-proof.rst)).

## Targets and results

Each configuration's figures come from its sign-off run of r51 on the
layout that release 1.5.1 rebuilds, with the own checks of those runs,
unless the row names another run. Release run r52 rebuilt all three
layouts byte for byte and repeated every figure.

| Target | Limit | 1.0625 GHz block, r51 | 1.33 GHz grade, r51 | Revision, r51 | Source |
|---|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, both modes | slack >= 0 | +191.3 ps (core_clk at 941 ps) | +75.3 ps (core_clk at 750 ps) | +178.6 ps (core_clk at 941 ps) | sign-off slack |
| Hold, SS, TT and FF, both modes | slack >= 0, 8 ps uncertainty | +7.1 ps (FF, func and shift) | +6.8 ps (FF, func and shift) | +4.3 ps (FF, func), +8.5 ps (FF, shift) | sign-off slack |
| Hold buffers | under 8% of cell area | 5.35% (4,422 buffers, 372.4 um2) | 5.01% (4,196 buffers, 348.1 um2) | 4.08% (3,227 buffers, 283.0 um2) | `make hold-share` |
| Skew per domain | within 80 ps | 41.4 ps (core_clk, SS) | 47.7 ps (core_clk, SS) | 52.9 ps (core_clk, SS) | `make clock-tree` |
| Insertion delay | under 350 ps | 288.0 ps (core_clk, SS) | 292.7 ps (core_clk, SS) | 306.1 ps (core_clk, SS) | `make clock-tree` |
| SLVT share | at most 32% of instances | 0.45% | 0.29% | 0.35% | `make slvt-share` |
| Starting utilization | 52% | 51.97%, 52.26% with the spares | 52.00%, 52.29% with the spares | 52.00%, 52.30% with the spares | `make check-floorplan` |
| Outline | 2:1, long axis west to east | 246.24 x 123.12 um die | the same die | the same die | `make check-floorplan`, sign-off goals, frozen |
| Pin orders | written, placed exactly | 576 pins at their positions in `pins/`, frozen to release 1.1's | the same pins, LEF and pin files equal to the block's | the same pins, LEF and pin files equal to the block's | `make check-floorplan`, sign-off frozen, `grade-abstract-check` |
| Static IR drop | 2% per rail, 3 mW per macro | 1.69% VDD, 1.64% VSS (estimate) | 1.63% VDD, 1.39% VSS (estimate) | 1.39% VDD, 1.36% VSS (estimate) | sign-off ir |
| Read to lane FIFO write | at most 10 core cycles | 9 (8.47 ns), RTL and routed netlist | 9 (6.75 ns), RTL and routed netlist | 9 (8.47 ns), RTL and routed netlist | `make latency latency-routed` |
| SDI-to-FRL delay over five lines | within +-4 frl_clk cycles | spread 0.83 cycles, RTL and routed netlist | spread 0.78 cycles, RTL and routed netlist | spread 0.83 cycles, RTL and routed netlist | same |
| Raster rate | at least 2,376 Mpixel/s | 2,385.2 Mpixel/s | 2,385.2 Mpixel/s | 2,385.2 Mpixel/s | bench workload |
| Signal routing | M1 to M7 | M2 to M7, 0 violations | M2 to M7, 0 violations | M2 to M7, 0 violations | sign-off routing |
| DRC, LVS | no error beyond a stock block's | pass | pass | pass | sign-off drc, lvs |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.7% and 99.1%; 26 of 30 and 18 of 20 | 99.7% and 99.1%; 26 of 30 and 18 of 20 | 99.7% and 99.1%; 27 of 30 and 18 of 20 (r50's bench), one of each proved equivalent | sign-off coverage, mutants |
| Function | as intended | release 1.3's RTL with the deskew fix, proved equal to the netlist | the same RTL, proved equal to the netlist | the same RTL with clock gates, proved equal to the netlist; gate proofs | sign-off equiv, `make lp-gate-proof` |
| Spare cells | at their places, tied, unloaded | 897 cells in 39 groups, none used | 897 cells in 39 groups of its own, none used | 897 cells in 39 groups of its own, none used | `make check-spares` |
| No unknown control output after reset | none | none, RTL and routed netlist | none, RTL and routed netlist | none, RTL and routed netlist | `make xcheck xcheck-routed` |
| Scan shift | every chain | 16 chains of 642 to 646 flops | 16 chains of 641 to 646 flops | 16 chains of 642 to 646 flops | `make scan-shift` |
| Shift clock window | 48 ps or more for every layout (integration notes) | 51 ps at FF, 115 at SS (flow's parasitics) | 54 ps at FF, 121 at SS | 63 ps at FF, 144 at SS | `make shift-clock-window` |
| Hand-off views | read alone, as sign-off times them | within 6.1 ps setup, 0.2 ps hold | within 6.0 ps setup, 0.3 ps hold | within 6.4 ps setup, 1.1 ps hold | `make handoff-check` |
| Placed cells | about 50,000 planned; 43,000 after correction | 44,376 plus six macros | 43,271 plus six macros | 43,726 plus six macros | sign-off placement |
| Power at the workload | (for the drop); revision at most 38.0 mW, clock 3.42 mW | 49.48 mW (estimate) | 56.62 mW (estimate) | 29.03 mW, clock 2.07 mW (estimate) | sign-off power, goals |

The requirements planned about 50,000 placed instances. At four pixels a
cycle, the only value that the quad mapping takes, synthesis gives 36,641
cells (35,532 for the grade), and [doc/plan.rst](doc/plan.rst) (Size)
corrects the planned size to about 43,000 placed instances from the count
by unit. No logic is added to reach the earlier figure.

### Clock trees

Skew and insertion in func mode from `make clock-tree` on each final layout
of r51 with the flow's parasitics, each domain's registers and macro clock
pins counted, in ps. The figures of the configuration's previous release
are in brackets: release 1.3 for the block (its run r30, release 1.2's
layout), release 1.4 for the grade (r36) and release 1.5 for the revision
(r47).

The 1.0625 GHz block:

| Clock | Skew SS | Skew TT | Skew FF | Insertion SS | Insertion TT | Insertion FF |
|---|---|---|---|---|---|---|
| core_clk | 41.4 (42.6) | 27.5 (29.7) | 24.3 (24.9) | 288.0 (288.2) | 207.9 (207.6) | 165.8 (165.1) |
| sdi_clk | 7.3 (8.2) | 6.0 (7.0) | 6.6 (10.8) | 180.3 (195.7) | 127.7 (139.7) | 99.4 (111.9) |
| frl_clk | 3.5 (1.8) | 4.2 (1.9) | 6.0 (2.1) | 173.9 (161.2) | 125.7 (113.8) | 99.7 (88.2) |
| ring_clk | 3.3 (3.0) | 2.7 (3.2) | 2.9 (3.3) | 169.1 (170.3) | 120.9 (122.1) | 94.5 (95.7) |

The 1.33 GHz grade:

| Clock | Skew SS | Skew TT | Skew FF | Insertion SS | Insertion TT | Insertion FF |
|---|---|---|---|---|---|---|
| core_clk | 47.7 (42.5) | 35.9 (34.9) | 31.1 (30.3) | 292.7 (290.3) | 213.3 (213.2) | 170.8 (170.3) |
| sdi_clk | 12.1 (10.4) | 7.8 (7.2) | 7.0 (7.0) | 177.9 (169.3) | 127.0 (120.5) | 101.0 (94.6) |
| frl_clk | 2.8 (5.3) | 2.6 (4.4) | 2.5 (4.5) | 159.5 (174.2) | 112.1 (123.3) | 86.4 (95.8) |
| ring_clk | 3.5 (3.4) | 2.8 (3.9) | 3.7 (4.5) | 179.9 (162.7) | 129.3 (116.9) | 101.9 (92.0) |

The revision:

| Clock | Skew SS | Skew TT | Skew FF | Insertion SS | Insertion TT | Insertion FF |
|---|---|---|---|---|---|---|
| core_clk | 52.9 (44.4) | 49.1 (37.2) | 47.8 (35.6) | 306.1 (299.1) | 228.1 (220.0) | 185.2 (176.2) |
| sdi_clk | 14.8 (10.0) | 8.3 (6.3) | 12.2 (7.1) | 216.4 (202.6) | 156.4 (145.7) | 128.8 (116.5) |
| frl_clk | 3.1 (3.9) | 2.9 (2.1) | 3.7 (2.8) | 135.7 (144.0) | 94.4 (101.0) | 72.0 (78.4) |
| ring_clk | 3.7 (3.2) | 3.0 (2.5) | 3.0 (3.1) | 167.4 (159.8) | 120.0 (114.4) | 94.4 (90.0) |

The block's core_clk meets release 1.2's aim of 42.6 and 288.2 ps at SS. Its
macros lead their input registers by 9.8 to 19.9 ps at SS and 7.5 to 14.7 ps
at FF (`make macro-lead`), against 14.2 to 26.0 and 11.2 to 15.6 ps in
release 1.3, and the macro inputs take 3.23 points of its 5.35% of hold
buffers (r50). The
grade's core_clk misses its release's 42.5 and 290.3 ps by 5.2 and 2.4 ps,
and the revision's misses release 1.5's 44.4 and 299.1 ps by 8.5 and 7.0 ps,
with the latest registers behind deskew link 3's capture gate. The
revision's macros lead their input registers by 37.2, 22.4, 0.1 and 35.4 ps
at SS (u_rb0, u_rb1, u_rb2, u_rb3) and by 26.0 and 29.1 ps (u_stage0,
u_stage1), and by 24.6, 12.8, 3.5, 24.8, 13.3 and 20.7 ps at FF (`make
GRADE=lp macro-lead`).

Clock power at the workload is 3.79 mW in the block, 4.70 mW in the
grade and 2.07 mW in the revision (sign-off power, typical corner).

## Closed and open

Closed in release 1.5.1: the deskew defect in all three configurations,
with its bench cases, the layouts laid out anew with regenerated lists, the
block's ingress FIFOs in the west band, and the shift clock window check's
48 ps floor with the grade's window restored
([Changes in release 1.5.1](#changes-in-release-151)). Closed in release
1.5: the power-recovery revision, with both power goals
met, and its closure ([Changes in release 1.5](#changes-in-release-15)).
Closed in release 1.4: the 1.33 GHz grade, with the bench at 750 ps, its
floorplan in release 1.3's die, its grid, its placement with the ingress
FIFOs in the west band (r34), its own trunk and spare lists, the core reset
fan-out measured and the planned tree shown unneeded (r35), hand-off views
named after the grade, and its final DEF hash. Closed in release 1.3: the command lost during a core reset and the
UNDERFLOW bit that a clear could hide, as a metal-only fix with spare cells
and its own sign-off, and the specification's silent cases of the register
ring, with bench checks. Closed in release 1.2: the other three trees no worse than release 1.1 at
any corner, the designed core_clk top, the tree shown not to
swing between placements, the macro advance chosen by the budget, hold at
FF above 5 ps, and mutant 15's argument on a committed proof. Closed in
release 1.1: the spare cells and their check, the frozen check against
release 1.0, the scripted metal-only fix, the mutant survivors and the
floorplan record. Closed in release 1.0: the pin orders of every edge, the
ECO stage after detailed routing ([runs/r07-eco.rst](runs/r07-eco.rst)), the
scan port constraints of the flow
([runs/r09-scan-ports.rst](runs/r09-scan-ports.rst)), the IR drop on VDD
([runs/r10-signoff.rst](runs/r10-signoff.rst)), hand-off constraints that
stand alone, and the shift clock balance
([runs/r08-shift-clock.rst](runs/r08-shift-clock.rst)).

Found while writing release 1.3's specification, and stated in
`doc/interface.rst`: at the nominal clocks THRESHOLD 11 to 17 did not run the
lane FIFO empty in the runs tried (2 to 10 did), so the text says that 2 to
17 can underflow, and the bench checks 2. A LINE_WORDS value half written
between the two byte writes is confirmed by a run outside the bench only,
because whether a line pair is released in between depends on timing.

Open in release 1.5.1, each within the specification's limits, are the
items listed in [Changes in release 1.5.1](#changes-in-release-151).

Missed in release 1.2 and still open, listed with the cause in
[runs/r19-core-clk-trunk.rst](runs/r19-core-clk-trunk.rst):

- Clock power is 24% over release 1.1's, against the aim of 10%. The
  grade's is 26% over release 1.2's for a clock 25% faster.
- Below one tap the tree builder chose one level of leaves on one placement
  and two on the other, so those 278 registers move by 11.6 ps between
  placements, inside the window ([runs/r20-two-placements.rst](runs/r20-two-placements.rst)).

Left to chip level ([doc/integration.rst](doc/integration.rst)), because the
block cannot settle them alone:

- The sink must accept line pairs as quads in column order. The fixed
  1,024-pixel buffers cannot hold a line while the line before it is sent.
- The chip's test patterns must pulse one clock port per capture cycle, and
  shift must hold the four clock ports within 48 ps of each other, which
  serves all three layouts. Sign-off does not time capture.
- The chip's own IR drop adds to the block's 1.69% (1.63% in the grade,
  1.39% in the revision at the workload, 1.75% with every gate open
  by the flow's estimate).
- The grade is signed off at 750 ps alone; the chip's PLL must keep its
  jitter within the 22.5 ps of setup uncertainty.

The mutants that survive the bench on the RTL with the deskew fix are 3,
9, 15 and 24 over all modules and 105 and 109 in control logic in the
block and the grade, and 3, 9, 24 and 107 (105's twin) in the revision,
whose gates' mutants 16 and 92 the command proved equivalent; each is
analysed in [doc/design_review.rst](doc/design_review.rst) (Mutant
survivors). Mutant 108 (110 in the revision) survived r50's bench and is
caught by a case added for it (r51 and r52).

## Building

You need the machine's EDA tools (the sign-off command `signoff`, OpenROAD,
OpenSTA, Yosys, SymbiYosys with Z3, Verilator, KLayout and the synthesis,
layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists) and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. Make `build/` a link to a folder with some
10 GB free, or let make create it.

| Command | What it does |
|---|---|
| `make ci` | the test command, in four chains side by side (`CI_THREADS` each): bench, coverage, mutants (of the 1.0625 GHz block's patched sources, of the same at the 1.33 GHz grade's clock and of the revision's), the revision's gate proofs, synthesis, equivalence of the synthesized and the placed netlist, placement with the floorplan and pin check and early sign-off, for the block, the grade and the revision |
| `make bench` | every testbench run, with its time |
| `make sources` | the patched copies of rtl/ and tb/ in `build/src/` (the status fix's and the deskew fix's patches), which every other target makes where stale |
| `make synth`, `make place`, `make gds` | the flow up to that stage, the ECO stage included; each stage reruns only when its inputs change |
| `make synth-units` | the cell count by unit |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, constraints per mode and pin orders in `build/handoff/` |
| `make signoff` | everything from the sources to GDS, the 1.33 GHz grade and the revision included, the hand-off views, release 1.1's final DEF for the frozen check, the sign-off command on the block, on the grade and on the revision, each followed by the project's own checks (`SIGNOFF_FLAGS=--release` for a release, `--record` to renew `runs/signoff.csv`; `FAST_SIGNOFF_FLAGS` and `LP_SIGNOFF_FLAGS` for the grade's and the revision's runs) |
| `make GRADE=fast TARGET` | any synthesis, layout or check target above for the 1.33 GHz grade, in `build/fast/` with the settings of `grades/fast/grade.mk` |
| `make fast`, `make fast-signoff` | the grade's layout and hand-off views; with its sign-off run and own checks |
| `make GRADE=fast path-groups` | the worst path of each planned path group at SS (`PATH_GROUPS_DEF` and `CHECK_SPEF` for a routed layout) |
| `make GRADE=fast grade-abstract-check` | the grade's LEF and pin files against the block's |
| `make grade-final-check` | rebuild the final DEF where stale and check it against `eco/deskew_fix/main.sha256` (`fast.sha256` and `lp.sha256` with `GRADE=fast` and `GRADE=lp`) |
| `make GRADE=fast reset-fanout` | the core reset fan-out: its bound at SS, setup and hold through its tree beside every other core_clk path, its leaf spread and depth ([runs/r35-fast-reset-fanout.rst](runs/r35-fast-reset-fanout.rst)) |
| `make GRADE=fast route-estimate` | a plain global route of a stage (`ROUTE_ESTIMATE_DB`), to compare placements; `INGRESS_BAND=1` with its own `LAYOUT_DIR` places a trial as in [runs/r34-fast-ingress-band.rst](runs/r34-fast-ingress-band.rst) |
| `make GRADE=lp TARGET`, `make lp`, `make lp-signoff` | the same for the power-recovery revision, in `build/lp/` with the settings of `grades/lp/grade.mk` |
| `make lp-gate-proof`, `make lp-gate-proof-negative` | the revision's clock gate proofs, and the tasks that drop one enabled cycle and must fail |
| `make workload-counts` | each macro's enabled cycles and each candidate bank's loading cycles at the sign-off workload (the block's RTL, or the revision's with `GRADE=lp`) |
| `make GRADE=lp gate-count`, `gate-count-routed`, `gate-count-held-open` | each clock gate's edges at the workload against the cycles its registers need, on RTL and the routed netlist, and the run with a gate held open that must fail |
| `make GRADE=lp gating-checks`, `make GRADE=lp macro-lead` | setup and hold at every clock gate's enable, and each macro's clock lead |
| `make lp-estimates` | after `make lp-signoff`: the revision's power at the workload, with every clock gate open and in shift, and the static drop at each, by the flow (estimates) |
| `make hold-classes` | the hold buffers of a layout by the class of their worst path at FF (`CHECK_DEF`, `CHECK_SPEF`; `GRADE=lp` for the revision) |
| `make latency`, `make xcheck`, `make scan-shift` | the project's own simulations |
| `make shift-clock-window`, `make handoff-check` | the shift clock balance, which fails below 48 ps at FF or SS, and the hand-off views, timed as a chip would |
| `make pins`, `make pins-check` | write or check the pin lists |
| `make spares`, `make spares-check`, `make check-spares` | write or check the spare list, and check the spares in the final layout |
| `make release-base`, `make release-1.0` | rebuild release 1.1's or release 1.0's final DEF and check its hash |
| `make trunk`, `make trunk-check` | write or check the core_clk trunk list |
| `make clock-swing` | run the clock stage on release 1.0's and this layout's placements and compare the trees |
| `make release-1.2` | rebuild release 1.2's final DEF and check its hash |
| `make spare-trial` | the trial metal-only fix of r13 on a scratch copy, with its sign-off |
| `make unit-spread` | where each link's ingress registers lie, its sdi_clk tree and its wire |
| `make gate-proof` | the property proof that no register behind the staging clock gate changes while the gate is closed, with its covers ([runs/r17-gate-proof.rst](runs/r17-gate-proof.rst)) |
| `make clock-picture` | draw the core_clk tree over the final layout in `build/layout/clock_tree.png`, one colour a level, and check that it reaches the six macro clock pins |

The sign-off command is the project's sign-off. Only its verdict SIGNOFF PASS
counts as signed off. The project's own scripts cover only what it does not
measure: the two latency figures on RTL and the routed netlist, a
four-state simulation after reset, the scan shift through all 16 chains,
skew and insertion per domain, the SLVT and hold-buffer shares, the
floorplan, pin and scan targets, the spare cells, the core_clk trunk list,
the bump feed points, the shift clock window against its 48 ps floor, the
hand-off views, the staging clock gate proof and each final DEF's hash, for
the grade its LEF and pin files against the block's and the core reset
fan-out, and for the revision its clock gate proofs, its gated edge count,
its clock gating checks, macro leads and its LEF and pin files against the
block's.
