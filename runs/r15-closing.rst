r15: closing run of release 1.1 with the record renewed
=======================================================

The working folder, at commit 9dcafda with the hand-off check mended, ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. Its layout is the one of
r14, byte for byte, and its testbench holds the two new mutant checks. The
command ended::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS frl_bridge: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: command and own checks passed

Every group passed, lock and frozen included. The mutant check left five
survivors (3, 9, 15, 24 and 107), 26 of 30 and 19 of 20. Every own check
passed, the hand-off check in all six sessions.

The record moved on five figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (release 1.0)
     - r15
   * - cell_area_um2
     - 6,808.95
     - 6,860.91
   * - hold_slack_ns
     - 0.008392
     - 0.002913
   * - power_mw
     - 48.9115
     - 48.8805
   * - setup_slack_ns
     - 0.166328
     - 0.166643
   * - wire_length_um
     - 314,048
     - 306,509

The shift clock window was also timed with sign-off's own parasitics of
this run (``make shift-clock-window WINDOW_SPEF=...``). It allows 29 ps,
limited by scan_out[14] when ring_clk is early or core_clk late, against
31 ps with the flow's parasitics. The integration notes now give 29 ps.
Release 1.0 allowed 30 ps.
