# yampa-frl

frl_bridge is the SDI-to-HDMI 2.1 fixed-rate-link bridge core of an 8K
monitoring converter, in ASAP7. Four 12G-SDI links arrive on the west edge,
each a 4K sub-image in two-sample interleave. The block aligns them by line
number in four reassembly buffers, rebuilds each 8K line pair, averages its
chroma to 4:2:0, and sends it east as 18-bit characters with RS(255,251)
parity on four FRL lanes. A register ring on the north edge configures it and
loads its InfoFrames. The core clock is 1.0625 GHz, and the block holds
42,899 placed cells, 897 of them spare cells, and six SRAM macros.

![Placed layout: macros outlined, registers coloured by unit, spare groups in magenta, pins in red](doc/layout.png)

The picture shows the final layout without its wires. Registers are coloured
by unit: ingress blue, deskew teal, raster green, packer orange, staging
violet, lane FIFO and egress red, ring node and control brown, hold buffers
dark grey. The 39 spare groups are the short magenta bars. Other logic is
light grey, and the pins are red ticks on the edges.

**Release 1.1** is commit 8c58e25. `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of it beside the locked limits (run r16) gave SIGNOFF
PASS with the lock and the frozen check against release 1.0 included, and
every one of the project's own checks passed. The commits after it add only the records of that run and
correct one sentence of the plan.

**Release 1.0** is commit 92068af (run r11). It stays buildable:
`make release-base` rebuilds its final layout from that commit in
`build/release-1.0/` and checks the DEF against the hash taken at its
release. The frozen check of every later release compares with it.

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and
pin orders are in [doc/interface.rst](doc/interface.rst), the review of the
plan and the analysis of the surviving mutants are in
[doc/design_review.rst](doc/design_review.rst), the notes for chip
integration are in [doc/integration.rst](doc/integration.rst) and the
one-page hand-off note is [doc/handoff.rst](doc/handoff.rst). The runs that
decided something are in [runs/](runs/README.rst).

## Changes in release 1.1

Release 1.1 keeps the RTL and the function of release 1.0 and adds what a
fix after tape-out needs.

- Spare cells: 39 groups of 23 LVT cells (gates, AO22 as a mux, inverters,
  buffers, two scan flops and their tie cells), 84.7 um2 or 1.23% of the
  standard-cell area, at the places in `spares/spares.txt`. Every register
  lies within 30 um of a group. [doc/plan.rst](doc/plan.rst) (Spare cells)
  derives the mix and the places, and `make check-spares` holds the layout
  to the list ([runs/r12-spares.rst](runs/r12-spares.rst)).
- The function of 1.0 is held by the sign-off command's frozen check
  against release 1.0's final layout (ports, logic, pins, pin order,
  outline, spares excepted). To pass it, the repair after the scan stitch
  now keeps logic and pin order as they are.
- A metal-only fix is scripted (`make metal-eco`) and was tried once on a
  scratch copy, with a spare inverter pair put into one net: the frozen
  check of base layers and placement, both equivalence checks and routing
  passed ([runs/r13-spare-trial.rst](runs/r13-spare-trial.rst)). The spare
  list is a hand-off view, and [doc/integration.rst](doc/integration.rst)
  says how to ask for such a fix.
- Two better tests catch mutants 97 and 104, and the other five survivors
  are argued in [doc/design_review.rst](doc/design_review.rst): two are
  equivalent and three show only outside the specification.
- The floorplan record now says where the ingress FIFOs of links 1 and 3
  lie and why, measured by `make unit-spread`.

## Targets and results

Every figure comes from release run r16 (commit 8c58e25) unless the row
names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, both modes | slack >= 0 | +166.6 ps (core_clk, 941 ps period) | sign-off slack |
| Hold, SS, TT and FF, both modes | slack >= 0, 8 ps uncertainty | +2.9 ps (FF) | sign-off slack |
| Hold buffers | under 8% of cell area | 4.19% (3,429 buffers, 287.2 um2) | `make hold-share` |
| Skew per domain | within 80 ps | 79.1 ps (core_clk, SS) | `make clock-tree` |
| Insertion delay | under 350 ps | 330.0 ps (core_clk, SS) | `make clock-tree` |
| SLVT share | at most 32% of instances | 0.25% | `make slvt-share` |
| Starting utilization | 52% | 51.95%, 52.24% with the spares (54.69% routed) | `make check-floorplan`, sign-off placement |
| Outline | 2:1, long axis west to east | 246.24 x 123.12 um die, as in release 1.0 | `make check-floorplan`, sign-off goals, frozen |
| Pin orders | written, placed exactly | 576 pins at their positions in `pins/` | `make check-floorplan`, `make handoff` |
| Static IR drop | 2% per rail, 3 mW per macro | 1.70% VDD, 1.51% VSS (estimate) | sign-off ir |
| Read to lane FIFO write | at most 10 core cycles | 9, RTL and routed netlist | `make latency latency-routed` |
| SDI-to-FRL delay over five lines | within +-4 frl_clk cycles | spread 0.83 cycles, RTL and routed netlist | `make latency latency-routed` |
| Raster rate | at least 2,376 Mpixel/s | 2,385.2 Mpixel/s | bench workload |
| Signal routing | M1 to M7 | M2 to M7, 0 violations | sign-off routing |
| DRC, LVS | no error beyond a stock block's | pass | sign-off drc, lvs |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.7% and 99.1%; 26 of 30 and 19 of 20 | sign-off coverage, mutants |
| Function of release 1.0 | unchanged | 0 changes to ports, logic, pins, pin order, outline | sign-off frozen |
| Spare cells | at their places, tied, unloaded | 897 cells in 39 groups, 1.23% of cell area | `make check-spares`, `make spares-check` |
| No unknown control output after reset | none | none, RTL and routed netlist | `make xcheck xcheck-routed` |
| Scan shift | every chain | 16 chains of 642 to 646 flops | `make scan-shift` |
| Hand-off views | read alone, as sign-off times them | within 5.3 ps setup, 2.4 ps hold | `make handoff-check` |
| Placed cells | about 50,000 planned; 43,000 after correction | 42,899 plus six macros | sign-off placement |

The requirements planned about 50,000 placed instances. At four pixels a
cycle, the only value that the quad mapping takes, synthesis gives 36,309
cells, and [doc/plan.rst](doc/plan.rst) (Size) corrects the planned size to
about 43,000 placed instances from the count by unit. No logic is added to
reach the earlier figure.

Power at the workload is 48.9 mW (estimate, typical-only macro views).

## Closed and open

Closed in release 1.1: the spare cells and their check, the frozen check
against release 1.0, the scripted metal-only fix, the mutant survivors and
the floorplan record. Closed in release 1.0: the pin orders of every edge,
the ECO stage after detailed routing ([runs/r07-eco.rst](runs/r07-eco.rst)),
the scan port constraints of the flow
([runs/r09-scan-ports.rst](runs/r09-scan-ports.rst)), the IR drop on VDD
([runs/r10-signoff.rst](runs/r10-signoff.rst)), hand-off constraints that
stand alone, and the shift clock balance
([runs/r08-shift-clock.rst](runs/r08-shift-clock.rst)).

Left to chip level ([doc/integration.rst](doc/integration.rst)), because the
block cannot settle them alone:

- The sink must accept line pairs as quads in column order. The fixed
  1,024-pixel buffers cannot hold a line while the line before it is sent.
- The chip's test patterns must pulse one clock port per capture cycle, and
  shift must hold the four clock ports within 29 ps of each other (30 ps
  in release 1.0). Sign-off
  does not time capture.
- The chip's own IR drop adds to the block's 1.70%.

Worth knowing: the clock tree of release 1.1 differs from 1.0's at its top,
because the placement that the tree builder saw moved around the spares.
core_clk skew is 79.1 ps against the 80 ps limit and hold at FF 2.9 ps,
both met, where release 1.0 had 62.3 ps and 8.4 ps
([runs/r14-signoff.rst](runs/r14-signoff.rst)). The macros' clock lead at FF
came out between -12 and +10 ps instead of the planned 20 ps.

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
| `make release-base` | rebuild release 1.0's final DEF and check its hash |
| `make spare-trial` | the trial metal-only fix on a scratch copy, with its sign-off (`make metal-eco METAL_ECO_EDITS=...` for a real one) |
| `make unit-spread` | where each link's ingress registers lie, its sdi_clk tree and its wire |
| `make gate-proof` | the property proof that no register behind the staging clock gate changes while the gate is closed, with its covers ([runs/r17-gate-proof.rst](runs/r17-gate-proof.rst)) |
| `make clock-picture` | draw the core_clk tree over the final layout in `build/layout/clock_tree.png`, one colour a level, and check that it reaches the six macro clock pins |

The sign-off command is the project's sign-off. Only its verdict SIGNOFF PASS
counts as signed off. The project's own scripts cover only what it does not
measure: the two latency figures on RTL and the routed netlist, a
four-state simulation after reset, the scan shift through all 16 chains,
skew and insertion per domain, the SLVT and hold-buffer shares, the
floorplan, pin and scan targets, the spare cells, the bump feed points, the
shift clock window and the hand-off views.
