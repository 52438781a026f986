r31: the bench and the check benches at the 1.33 GHz grade's clock
===================================================================

The bench took ``+period_ns`` as the core period only between 0.8 and
1.1 ns, so ``+period_ns=0.75`` fell through to the other clocks' windows,
matched none, and every run went on at 0.9412 ns. Sign-off's bench and power
checks of the grade need runs at 0.75 ns. Commit c694c11 widens the core
window to 0.7 to 1.1 ns. It changes one comparison in
``tb/frl_bridge_tb.sv`` and adds or removes no line, so the status fix's
``tb.patch`` still applies with no fuzz. No check was changed. The first
line of each run log already gives the core period.

The check benches (``tests/``) took a fixed 470.588 ps half period from
``tests/bridge_harness.svh``. The harness now takes the core period in ps
from the define ``CORE_PERIOD_PS``, which make sets from the grade's
settings (941.176 by default, 750 with ``GRADE=fast``), and each bench
prints the period it runs at. The latency, line-delay and X benches use it.
The scan shift bench drives all four clock ports from the 10 ns test clock,
as the shift mode does, so it has no core period and is the same for both
grades; it runs on each grade's routed netlist with that grade's chain
lengths.

Bench runs
----------

The bench was built from the status fix's patched RTL and bench
(``build/eco/status_fix/src``, tb/ of c694c11 with ``tb.patch``) and each
line of ``tb/runs.txt`` was run at 0.75 ns and, with the same binary, at
0.9412 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - 0.75 ns
     - 0.9412 ns
   * - workload, sdi_slow, skew_lead0, skew_lead3, skew_overflow
     - pass
     - pass
   * - line_errors, thresholds, registers, packets
     - pass
     - pass
   * - resets, reset_sweep, random
     - pass
     - pass

The first line of each 0.75 ns log::

    [     0.000 us] test=workload seed=1 core 0.7500 ns, frl 3.600 ns, ring 20.0 ns

The workload gives the same figures at both periods, because the raster and
the FRL link set the rates and the core only gains idle cycles::

    [   110.003 us] delay spread over five lines: 0.89 frl_clk cycles (limit 8, +-4)
    FIGURE raster_mpix_s 2385.2

No run failed, so no bench assumption had to be corrected. The twelve runs
at 0.75 ns took 3.3 s. The bench on rtl/ at 0.9412 ns passes as before.

Check benches on the grade's RTL
--------------------------------

``make GRADE=fast latency xcheck`` on the patched RTL at 750 ps:

.. list-table::
   :header-rows: 1

   * - Bench
     - Result at 750 ps
   * - line delay
     - pass, line pairs 106 to 111 at 12.21 to 12.99 frl_clk cycles, spread 0.78 (limit 8)
   * - latency
     - pass, 416 groups, 9 to 9 core cycles (limit 10)
   * - X after reset
     - pass

The latency is counted in core cycles, so the limit of 10 is 7.5 ns at
750 ps. The routed-netlist runs of these benches and the scan shift run are
in the grade's first full pass (r33).
