# yampa-frl

frl_bridge is the SDI-to-HDMI 2.1 fixed-rate-link bridge core of an 8K
monitoring converter, in ASAP7. Four 12G-SDI links arrive on the west edge,
each a 4K sub-image in two-sample interleave. The block aligns them by line
number in four reassembly buffers, rebuilds each 8K line pair, averages its
chroma to 4:2:0, and sends it east as 18-bit characters with RS(255,251)
parity on four FRL lanes. A register ring on the north edge configures it and
loads its InfoFrames. The core clock is 1.0625 GHz, and the block holds
43,126 placed cells, 897 of them spare cells, and six SRAM macros.

![Placed layout: macros outlined, registers coloured by unit, spare groups in magenta, pins in red](doc/layout.png)

The picture shows the final layout without its wires. Registers are coloured
by unit: ingress blue, deskew teal, raster green, packer orange, staging
violet, lane FIFO and egress red, ring node and control brown, hold buffers
dark grey. The 39 spare groups are the short magenta bars. Other logic is
light grey, and the pins are red ticks on the edges. The core_clk tree is
drawn in [doc/plan.rst](doc/plan.rst) (Core clock tree).

**Release 1.2** is commit a7ced5d. `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of it beside the locked limits (run r26) gave SIGNOFF
PASS with the lock and the frozen check against release 1.1 included, and
every one of the project's own checks passed. It replaces commit b7d126c
(run r22), which passed the same way but left 8 of the sdi_clk, frl_clk and
ring_clk trees' 24 figures worse than release 1.1's by 0.2 to 1.1 ps
([runs/r23-other-trees.rst](runs/r23-other-trees.rst)); a leaf balance of
those trees after routing now holds all 24 at or under 1.1's
([runs/r24-leaf-balance.rst](runs/r24-leaf-balance.rst)). The commits
after a7ced5d change no part of the layout.

**Release 1.1** is commit 8c58e25 (run r16) and **release 1.0** commit
92068af (run r11). Both stay buildable: `make release-base` rebuilds release
1.1's final layout from its commit in `build/release-1.1/`, and
`make release-1.0` release 1.0's in `build/release-1.0/`, each checked
against the hash of the DEF taken at its release. The frozen check of
release 1.2 compares with release 1.1.

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and
pin orders are in [doc/interface.rst](doc/interface.rst), the review of the
plan and the analysis of the surviving mutants are in
[doc/design_review.rst](doc/design_review.rst), the notes for chip
integration are in [doc/integration.rst](doc/integration.rst) and the
one-page hand-off note is [doc/handoff.rst](doc/handoff.rst). The runs that
decided something are in [runs/](runs/README.rst).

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

Every figure of release 1.2 comes from release run r26 (commit a7ced5d),
those of release 1.1 from run r16, unless the row names
another source.

| Target | Limit | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, both modes | slack >= 0 | +167.1 ps (core_clk, 941 ps period) | +166.6 ps | sign-off slack |
| Hold, SS, TT and FF, both modes | slack >= 0, 8 ps uncertainty | +7.2 ps (FF, func), +8.1 ps (FF, shift) | +2.9 ps | sign-off slack |
| Hold buffers | under 8% of cell area | 4.32% (3,554 buffers, 298.2 um2) | 4.19% | `make hold-share` |
| Skew per domain | within 80 ps | 42.6 ps (core_clk, SS) | 79.1 ps | `make clock-tree` |
| Insertion delay | under 350 ps | 288.2 ps (core_clk, SS) | 330.0 ps | `make clock-tree` |
| SLVT share | at most 32% of instances | 0.27% | 0.25% | `make slvt-share` |
| Starting utilization | 52% | 51.95%, 52.24% with the spares (54.83% routed) | same (54.69% routed) | `make check-floorplan`, sign-off placement |
| Outline | 2:1, long axis west to east | 246.24 x 123.12 um die, as before | same | `make check-floorplan`, sign-off goals, frozen |
| Pin orders | written, placed exactly | 576 pins at their positions in `pins/` | same | `make check-floorplan`, `make handoff` |
| Static IR drop | 2% per rail, 3 mW per macro | 1.74% VDD, 1.49% VSS (estimate) | 1.70%, 1.51% | sign-off ir |
| Read to lane FIFO write | at most 10 core cycles | 9, RTL and routed netlist | 9 | `make latency latency-routed` |
| SDI-to-FRL delay over five lines | within +-4 frl_clk cycles | spread 0.83 cycles, RTL and routed netlist | 0.83 | `make latency latency-routed` |
| Raster rate | at least 2,376 Mpixel/s | 2,385.2 Mpixel/s | 2,385.2 | bench workload |
| Signal routing | M1 to M7 | M2 to M7, the core_clk trunk on M5 to M7, 0 violations | M2 to M7 | sign-off routing |
| DRC, LVS | no error beyond a stock block's | pass | pass | sign-off drc, lvs |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.7% and 99.1%; 26 of 30 and 19 of 20 | same | sign-off coverage, mutants |
| Function of release 1.1 | unchanged | 0 changes to ports, logic, pins, pin order, outline | (against 1.0) | sign-off frozen |
| Spare cells | at their places, tied, unloaded | 897 cells in 39 groups, 1.23% of cell area | same | `make check-spares`, `make spares-check` |
| No unknown control output after reset | none | none, RTL and routed netlist | none | `make xcheck xcheck-routed` |
| Scan shift | every chain | 16 chains of 642 to 646 flops | same | `make scan-shift` |
| Shift clock window | 29 ps or more (integration notes) | 52 ps (flow's parasitics), 54 ps (sign-off's) | 31 ps, 29 ps | `make shift-clock-window` |
| Hand-off views | read alone, as sign-off times them | within 6.0 ps setup, 0.9 ps hold | within 5.3 ps setup, 2.4 ps hold | `make handoff-check` |
| Placed cells | about 50,000 planned; 43,000 after correction | 43,126 plus six macros | 42,899 | sign-off placement |

The requirements planned about 50,000 placed instances. At four pixels a
cycle, the only value that the quad mapping takes, synthesis gives 36,309
cells, and [doc/plan.rst](doc/plan.rst) (Size) corrects the planned size to
about 43,000 placed instances from the count by unit. No logic is added to
reach the earlier figure.

### Clock trees

Skew and insertion in func mode from `make clock-tree` on the final layout
with the flow's parasitics, each domain's registers and macro clock pins
counted; release 1.1's figures, measured the same way on its rebuilt
layout, in brackets.

| Clock | Skew SS | Skew TT | Skew FF | Insertion SS | Insertion TT | Insertion FF |
|---|---|---|---|---|---|---|
| core_clk | 42.6 (79.1) | 29.7 (58.3) | 24.9 (46.5) | 288.2 (330.0) | 207.6 (233.9) | 165.1 (181.1) |
| sdi_clk | 8.2 (15.1) | 7.0 (8.2) | 10.8 (11.0) | 195.7 (205.9) | 139.7 (143.8) | 111.9 (113.4) |
| frl_clk | 1.8 (5.2) | 1.9 (2.7) | 2.1 (2.2) | 161.2 (172.0) | 113.8 (119.2) | 88.2 (90.7) |
| ring_clk | 3.0 (3.1) | 3.2 (3.2) | 3.3 (3.4) | 170.3 (190.8) | 122.1 (134.6) | 95.7 (103.4) |

The sdi_clk, frl_clk and ring_clk figures come after the leaf balance
([runs/r24-leaf-balance.rst](runs/r24-leaf-balance.rst)). Their smallest
margins under release 1.1 are at frl_clk FF (2.15 ps against 2.2) and
ring_clk TT (3.16 ps against 3.2), so a change to the routed layout can
move them above 1.1's; the balance stages then run again on the new layout.

The macros' clocks arrive ahead of the registers that drive their inputs by
14.2 to 26.0 ps at SS and 11.2 to 15.6 ps at FF (u_rb0 18.2 and 13.4,
u_rb1 18.2 and 15.6, u_rb2 14.2 and 11.3, u_rb3 17.3 and 13.8, u_stage0
26.0 and 14.4, u_stage1 18.7 and 11.2 ps), measured by
`scripts/clock_levels.tcl` on the final layout. Clock power at the workload
is 3.87 mW against 3.11 mW in release 1.1 (sign-off power, typical corner);
total power is 49.6 mW against 48.9 mW (estimate, typical-only macro views).

The project's own aims for this release: core_clk skew at most 60 ps at
SS, TT and FF and insertion at most 300 ps at SS, hold at FF at least +5 ps
in both modes, hold buffers at most 4.7%, setup at least +150 ps and the
shift clock window at least 29 ps are met. Clock power at most 10% over
release 1.1's is missed: it is 24% over, because the ten taps' leaf trees
take 183 buffers where release 1.1's one tree took 114, and the trunk adds
0.53 mW ([runs/r19-core-clk-trunk.rst](runs/r19-core-clk-trunk.rst); the
best of the designs tried, 3.86 mW).

## Closed and open

Closed in release 1.2: the other three trees no worse than release 1.1 at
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

Missed in release 1.2, listed with the cause in
[runs/r19-core-clk-trunk.rst](runs/r19-core-clk-trunk.rst):

- Clock power is 24% over release 1.1's, against the aim of 10%.
- Below one tap the tree builder chose one level of leaves on one placement
  and two on the other, so those 278 registers move by 11.6 ps between
  placements, inside the window ([runs/r20-two-placements.rst](runs/r20-two-placements.rst)).

Left to chip level ([doc/integration.rst](doc/integration.rst)), because the
block cannot settle them alone:

- The sink must accept line pairs as quads in column order. The fixed
  1,024-pixel buffers cannot hold a line while the line before it is sent.
- The chip's test patterns must pulse one clock port per capture cycle, and
  shift must hold the four clock ports within 52 ps of each other. Sign-off
  does not time capture.
- The chip's own IR drop adds to the block's 1.74%.

## Building

You need the machine's EDA tools (the sign-off command `signoff`, OpenROAD,
OpenSTA, Yosys, SymbiYosys with Z3, Verilator, KLayout and the synthesis,
layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists) and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. Make `build/` a link to a folder with some
10 GB free, or let make create it.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, synthesis, equivalence of the synthesized and the placed netlist, placement with the floorplan and pin check, early sign-off |
| `make bench` | every testbench run, with its time |
| `make synth`, `make place`, `make gds` | the flow up to that stage, the ECO stage included; each stage reruns only when its inputs change |
| `make synth-units` | the cell count by unit |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, constraints per mode and pin orders in `build/handoff/` |
| `make signoff` | everything from the sources to GDS, the hand-off views, the sign-off command, then the project's own checks (`SIGNOFF_FLAGS=--release` for a release, `--record` to renew `runs/signoff.csv`) |
| `make latency`, `make xcheck`, `make scan-shift` | the project's own simulations |
| `make shift-clock-window`, `make handoff-check` | the shift clock balance and the hand-off views, timed as a chip would |
| `make pins`, `make pins-check` | write or check the pin lists |
| `make spares`, `make spares-check`, `make check-spares` | write or check the spare list, and check the spares in the final layout |
| `make release-base`, `make release-1.0` | rebuild release 1.1's or release 1.0's final DEF and check its hash |
| `make trunk`, `make trunk-check` | write or check the core_clk trunk list |
| `make clock-swing` | run the clock stage on release 1.0's and this layout's placements and compare the trees |
| `make spare-trial` | the trial metal-only fix on a scratch copy, with its sign-off (`make metal-eco METAL_ECO_EDITS=...` for a real one) |
| `make unit-spread` | where each link's ingress registers lie, its sdi_clk tree and its wire |
| `make gate-proof` | the property proof that no register behind the staging clock gate changes while the gate is closed, with its covers ([runs/r17-gate-proof.rst](runs/r17-gate-proof.rst)) |
| `make clock-picture` | draw the core_clk tree over the final layout in `build/layout/clock_tree.png`, one colour a level, and check that it reaches the six macro clock pins |

The sign-off command is the project's sign-off. Only its verdict SIGNOFF PASS
counts as signed off. The project's own scripts cover only what it does not
measure: the two latency figures on RTL and the routed netlist, a
four-state simulation after reset, the scan shift through all 16 chains,
skew and insertion per domain, the SLVT and hold-buffer shares, the
floorplan, pin and scan targets, the spare cells, the core_clk trunk list,
the bump feed points, the shift clock window, the hand-off views and the
staging clock gate proof.
