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

**Status:** not signed off. The sign-off command passes, and one of the
project's own checks is open (below and in `signoff/pending`). The RTL is
frozen at commit 59b2fe0.

## Targets and results

Figures come from the whole sign-off of run r04 (commit 59b2fe0) unless the
row names another source. The sign-off command gave SIGNOFF PASS. One of the
project's own checks fails (last row), so the block is not signed off yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, both modes | slack >= 0 | +194.5 ps (core_clk, 941 ps period) | sign-off slack |
| Hold, SS, TT and FF, both modes | slack >= 0, 8 ps uncertainty | +7.0 ps (FF) | sign-off slack |
| Hold buffers | under 8% of cell area | 4.62% (3,727 buffers) | `make hold-share` |
| Skew per domain | within 80 ps | 69.1 ps (core_clk, SS) | `make clock-tree` |
| Insertion delay | under 350 ps | 280.5 ps (core_clk, SS) | `make clock-tree` |
| SLVT share | at most 32% of instances | 0.39% | `make slvt-share` |
| Starting utilization | 52% | 52.05% (54.07% routed) | `make check-floorplan` |
| Outline | 2:1, long axis west to east | 246.24 x 123.12 um die | `make check-floorplan` |
| Static IR drop | 2% per rail, 3 mW per macro | 1.95% VDD, 1.76% VSS (estimate) | sign-off ir |
| Read to lane FIFO write | at most 10 core cycles | 9, RTL and routed netlist | `make latency latency-routed` |
| SDI-to-FRL delay over five lines | within +-4 frl_clk cycles | spread 0.89 cycles (RTL); bench passes on the routed netlist | bench workload, sign-off gatesim |
| Raster rate | at least 2,376 Mpixel/s | 2,385.2 Mpixel/s | bench workload |
| Signal routing | M1 to M7 | M2 to M7, 0 violations | sign-off routing |
| DRC, LVS | no error beyond a stock block's | pass | sign-off drc, lvs |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass; 26 of 30 and 17 of 20 | sign-off coverage, mutants |
| Placed cells | about 50,000 | 42,716 plus six macros | sign-off placement |
| No unknown control output after reset | none | RTL passes; routed netlist fails on scan_out | `make xcheck xcheck-routed` |

Power at the workload is 48.9 mW (estimate, typical-only macro views).

Open items, also in `signoff/pending`:

- On the routed netlist scan_out is unknown after reset, because every scan
  chain ends on a data register that reset does not clear. The functional
  outputs are known.
- The sink must accept line pairs as quads in column order, and the chip's
  test patterns must pulse one clock port per capture cycle
  ([doc/integration.rst](doc/integration.rst)).
- The macros' clock lead at FF came out between -14 and +9 ps instead of the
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
