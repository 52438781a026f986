r05: scan chains ending on reset registers
==========================================

The four-state simulation of the routed netlist in r04 failed on scan_out::

    xcheck: FAIL scan_out is 00000xXxx at 102.6 ns
    ERROR: tests/xcheck_tb.sv:128: xcheck: FAIL, 6020 unknown samples or errors

In functional mode each scan_out port shows the last flop of its chain, and
the stitching order had ended 15 of the 16 chains on registers that no reset
clears: ingress and lane FIFO storage, write-data and hold registers. Chain 5
ended inside a run of 478 lane FIFO storage flops, so no register nearby in
its own chain could take the place.

The stitching now moves, for each chain, the nearest register that reset
clears (by name, from the RTL's reset branches) from inside a run of the
chain's last domain in any chain to the end of the chain. This adds no
domain change and keeps the chains within one flop of each other (643 to
646 flops). The longest move was 52.3 um (chain 11).

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - chains ending on a reset register
     - 1 of 16
     - 16 of 16
   * - four-state check, routed netlist
     - failed, 6,020 samples
     - passed, 7,873 samples
   * - scan shift, 16 chains
     - passed
     - passed
   * - setup WNS at SS after routing
     - 186.1 ps
     - 180.0 ps
   * - worst hold at FF after routing
     - 7.5 ps
     - 4.9 ps

The figures of r05 come from a trial layout built from the same RTL in a
scratch folder. The whole sign-off of the committed flow is recorded in
``r06-signoff.rst``.
