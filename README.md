# yampa-frl

frl_bridge is the SDI-to-HDMI 2.1 fixed-rate-link bridge core of an 8K
monitoring converter, in ASAP7. Four 12G-SDI links arrive on the west edge,
each a 4K sub-image in two-sample interleave. The block aligns them by line
number in four reassembly buffers, rebuilds each 8K line pair, averages its
chroma to 4:2:0, and sends it east as 18-bit characters with RS(255,251)
parity on four FRL lanes. A register ring on the north edge configures it and
loads its InfoFrames. The core clock is 1.0625 GHz, and the block holds about
43,000 placed cells and six SRAM macros.

![Routed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst). The runs that
decided something are in [runs/](runs/README.rst).

**Status:** signed off in run r06: SIGNOFF PASS and every own check passed.
The RTL is frozen at commit 59b2fe0.

## Targets and results

Figures come from the whole sign-off of run r06 (commit 1328dd1, `make
signoff` from the committed sources) unless the row names another source.
The sign-off command gave SIGNOFF PASS, and every one of the project's own
checks passed on the same layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, both modes | slack >= 0 | +190.6 ps (core_clk, 941 ps period) | sign-off slack |
| Hold, SS, TT and FF, both modes | slack >= 0, 8 ps uncertainty | +5.9 ps (FF) | sign-off slack |
| Hold buffers | under 8% of cell area | 4.83% (3,929 buffers) | `make hold-share` |
| Skew per domain | within 80 ps | 67.8 ps (core_clk, SS) | `make clock-tree` |
| Insertion delay | under 350 ps | 280.0 ps (core_clk, SS) | `make clock-tree` |
| SLVT share | at most 32% of instances | 0.38% | `make slvt-share` |
| Starting utilization | 52% | 51.95% (54.12% routed) | `make check-floorplan` |
| Outline | 2:1, long axis west to east | 246.24 x 123.12 um die | `make check-floorplan` |
| Static IR drop | 2% per rail, 3 mW per macro | 1.96% VDD, 1.75% VSS (estimate) | sign-off ir |
| Read to lane FIFO write | at most 10 core cycles | 9, RTL and routed netlist | `make latency latency-routed` |
| SDI-to-FRL delay over five lines | within +-4 frl_clk cycles | spread 0.89 cycles (RTL); bench passes on the routed netlist | bench workload, sign-off gatesim |
| Raster rate | at least 2,376 Mpixel/s | 2,385.2 Mpixel/s | bench workload |
| Signal routing | M1 to M7 | M2 to M7, 0 violations | sign-off routing |
| DRC, LVS | no error beyond a stock block's | pass | sign-off drc, lvs |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass; 26 of 30 and 17 of 20 | sign-off coverage, mutants |
| No unknown control output after reset | none | none, RTL and routed netlist | `make xcheck xcheck-routed` |
| Scan shift | every chain | 16 chains of 643 to 646 flops | `make scan-shift` |
| Placed cells | about 50,000 | 42,919 plus six macros | sign-off placement |

Power at the workload is 49.0 mW (estimate, typical-only macro views).

Left to chip level ([doc/integration.rst](doc/integration.rst)):

- The sink must accept line pairs as quads in column order.
- The chip's test patterns must pulse one clock port per capture cycle.

The macros' clock lead at FF came out between -14 and +9 ps instead of the
planned 20 ps, to keep skew within 80 ps ([runs/r02-route.rst](runs/r02-route.rst)).

## Building

You need the machine's EDA tools (the sign-off command `signoff`, OpenROAD,
Yosys, Verilator, KLayout and the synthesis, layout, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) lists) and the
ASAP7 platform in `$FLOW_HOME/platforms/asap7`. Make `build/` a link to a
folder with some 10 GB free, or let make create it.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, synthesis, equivalence of the synthesized and the placed netlist, placement with the floorplan check, early sign-off |
| `make bench` | every testbench run, with its time |
| `make synth`, `make place`, `make gds` | the flow up to that stage; each stage reruns only when its inputs change |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin orders in `build/handoff/` |
| `make signoff` | everything from the sources to GDS, the sign-off command, then the project's own checks |
| `make latency`, `make xcheck`, `make scan-shift` | the project's own simulations |

The sign-off command is the project's sign-off. Only its verdict SIGNOFF PASS
counts as signed off. The project's own scripts cover only what it does not
measure: the read-to-write latency on RTL and the routed netlist, a
four-state simulation after reset, the scan shift through all 16 chains,
skew and insertion per domain, the SLVT and hold-buffer shares, the
floorplan targets and the bump feed points.
