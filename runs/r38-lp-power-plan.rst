r38: where release 1.3's power goes, and the gates chosen for the revision
==========================================================================

The power-recovery revision (``frl_bridge_lp``) aims at 38.0 mW at the
workload and 3.42 mW of clock power, against release 1.3's 49.6 and 3.87 mW.
This run takes release 1.3's power apart, counts each macro's and each
candidate bank's active cycles at the workload, and predicts the revision's
power from the gates chosen, before any RTL change.

What was run
------------

- ``signoff run signoff/frl_bridge_status_fix.toml --only power --out
  build/signoff/r38-power -j 4`` on release 1.3's final layout (rebuilt to
  its hash 46f73743...): ``PASS power 6 of 6 items passed, 225 s``,
  ``figures: power_mw=49.587``.
- ``make workload-counts`` on release 1.3's RTL (the fix's patched copy),
  ``+test=workload +seed=1`` at 0.941176 ns in the simulator, the sign-off
  workload: 117,653 core_clk cycles, 116 of them with the core reset high,
  ``BENCH PASS``.
- ``python3 scripts/power_table.py --instances
  build/signoff/r38-power/power/instances.tsv --netlist
  build/eco/status_fix/layout/6_final.v --total-mw 49.587 --counts
  build/counts/workload/counts.tsv --gates 26``. The script traces each
  clock port through buffers and gates in the netlist, sorts every
  instance's power by class, fails unless the parts add up to the sign-off
  figure (seen failing with ``--total-mw 48.0``), and predicts the gated
  power from the counts.

Release 1.3 at the workload
---------------------------

::

    macros, as the specification counts them       18.000
    macro clock pins                               17.162
    macro other pins and leakage                    0.803
    core_clk trunk                                  0.529
    core_clk leaves, ungated                        2.583
    core_clk clock gates                            0.002
    core_clk below gates                            0.467
    sdi_clk tree                                    0.231
    frl_clk tree                                    0.040
    ring_clk tree                                   0.017
    registers                                       8.026
    logic                                           1.672
    leakage of the standard cells                   0.056
    total                                          49.587
    clock trees together                            3.869
    core_clk ungated leaves: 2.583 mW over 4594 sinks, 0.562 uW a sink

The macro clock pins (17.2 mW) and the ungated registers with their leaves
are the parts that gating can reach. A core_clk register draws 1.2 to
1.4 uW whatever its data does (lane FIFO 1.23, deskew 1.32, raster
1.33 uW), an ingress register at sdi_clk 0.22 uW, and a staging register
behind its mostly closed gate 0.003 uW.

Counts and prediction
---------------------

Each reassembly macro is enabled in 23,040 cycles (19.6%, half reads and
half writes), each staging macro in 64 or 76 (0.06%). The deskew capture
registers load in 10.6% of cycles, the deskew write registers, the raster
read data and quads in 9.8%, each lane storage word in 1.44% and each group
of eight words in 11.5%. None of these registers has a synchronous clear.

::

    gated part                     duty   now mW  gated mW  clock mW saved
    u_rb0.u_macro                 0.197    2.863     0.563           0.000
    u_stage0.u_macro              0.002    2.856     0.004           0.000
    deskew capture link 0         0.107    0.123     0.013           0.047
    deskew write link 0           0.099    0.117     0.012           0.045
    lanes storage group 0         0.116    0.713     0.082           0.286
    raster quad 0                 0.099    0.081     0.008           0.030
    raster read_data link 0       0.099    0.106     0.010           0.041
    predicted power_mw         28.867  (now 49.587)
    predicted clock_power_mw    2.101  (now 3.869)

(One row of each kind shown; the others are within 0.001 mW of it.)

Decision
--------

All 26 candidates are gated: the six macros with ICGx4 and 20 banks with
ICGx1. Each bank saves 0.10 to 0.92 mW against about 1 uW and 0.26 um2 for
its gate. The lane storage is gated in groups of eight words: word by word
would save about 0.4 mW more with 28 more gates and leaf trees, and neither
aim needs it. The ingress FIFOs' read sides stay ungated (design review
row 41). Both aims are predicted to be met (28.9 against 38.0 mW, 2.10
against 3.42 mW), so the layout went ahead (r39, r40).

Not covered: the prediction takes a gated register's power as its
ungated power times its duty, and the leaves below a gate as the ungated
leaves' power per register; the gates' own leaf trees and the trunk's
changes are not modelled. The macro figures rest on the fakeram's
typical-only model and are estimates.
