r17: proof of the staging clock gate
====================================

Mutant 15 inverts the test enable of the staging clock gate, so in operation
the gate passes every core_clk edge. The mutant is equivalent if every
register behind the gate loads its own value on each edge that the real gate
would stop. ``make gate-proof`` proves this on the RTL of staging, which is
unchanged since release 1.1 (commit 8c58e25). It runs SymbiYosys on
``tests/formal/staging_gate.sby``, which reads ``rtl/staging.sv``, a formal
model of clock_gate (``tests/formal/clock_gate_open.sv``) and the wrapper
``tests/formal/staging_gate_check.sv``. The model drives the gated clock
straight from the clock, which is the mutant's behaviour, and keeps the
enable of the real gate (enable or reset) for the property. The work folders
are ``build/formal/staging_gate_prove`` and ``build/formal/staging_gate_cover``.

Reset is assumed in the first cycle only. One cycle is enough, because the
reset is synchronous and opens the gate. Every other input is free in every
cycle, reset and scan_en included. Staging has no macro inside it, so the
read data of the two staging macros are free inputs of the wrapper. This
stands for any word the macros can return, also one that was never written.
The three registers without reset start from any value.

The property holds each register to its previous value after every cycle
in which the enable of the real gate is low. Every register of staging sits
behind the gate, and each has an assertion of its own:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Reset
   * - commit_pending, swap_waiting, active_bank, packets_enabled
     - 1 each
     - yes
   * - copy_reading, copy_capture
     - 1 each
     - yes
   * - copy_read_slot
     - 6
     - yes
   * - copy_capture_slot
     - 6
     - no
   * - write_valid, write_copy
     - 1 each
     - yes
   * - write_slot
     - 6
     - yes
   * - write_data
     - 256
     - no
   * - packet_capture, packet_data_valid, packet_bank
     - 1 each
     - yes
   * - packet_data
     - 256
     - no

These are 16 registers of 541 bits. The proof ran on abc pdr, which proved
each of the 16 assertions separately, the last in frame 6, in 1.7 s of
solver time. A pdr result has no depth bound, so it holds for runs of any
length::

    Property proved.  Time =     1.69 sec
    summary: engine_0 (abc pdr) returned PASS
    DONE (PASS, rc=0)

k-induction on smtbmc with z3 does not close on this property. At depth 12 the base case
passed and the induction step failed from a state that reset never gives
(copy_reading low with copy_read_slot at 63, and a swap waiting with no
commit pending). Such a state can wait with the gate closed for any number
of cycles, and the copy that the swap then starts ends after one read, so
its only capture meets a closed gate. pdr finds the invariants that rule
the state out, so it is the engine of the proof.

The cover task on smtbmc with z3 (depth 80) shows that the property is not
vacuous. It reached a closed gate while a commit waits for a frame start at
step 3, and a closed gate in the first cycle after the last copy write at
step 70, after a commit, a swap with no video and 64 copy reads and writes.
The last copy capture has no enable term of its own, and this is the
earliest cycle in which the gate can close after it. The cover took 72 s, and the whole
target 76 s::

    Reached cover statement in step 3 at staging_gate_check: staging_gate_check.sv:87.7-87.48
    Reached cover statement in step 70 at staging_gate_check: staging_gate_check.sv:88.7-88.70
    gate-proof: PASS, proved and covered

Seen failing
------------

The same target was run on a scratch copy of the checkout in
``build/formal-scratch/repo``. Its staging loads packet_data without the
``if (packet_capture)`` term, so packet_data takes the read data of its bank
in every cycle, also with the gate closed. The proof failed in 1.5 s. The
counterexample holds reset in step 0, closes the gate in step 1 with new read
data on bank 0, and packet_data changes at the next edge. sby reports the
assertion one step later, at step 3, because an assertion in a clocked block
is checked on the values sampled at the edge::

    Assert failed in staging_gate_check: staging_gate_check.sv:77.7-77.58 (_witness_.check_221)
    summary: engine_0 (abc pdr) returned FAIL
    DONE (FAIL, rc=2)
    gate-proof: FAIL, prove task did not pass

With sby taken off the search path the target printed ``gate-proof: FAIL,
sby is not installed`` and failed as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - staging as committed
     - scratch copy without the hold
   * - prove task (abc pdr)
     - PASS, 16 of 16 assertions, 2 s
     - FAIL at step 3 on packet_data, 1.5 s
   * - cover task (smtbmc z3)
     - PASS, 2 of 2 covers, 72 s
     - not run, because the proof failed first

Not covered
-----------

Together with the reset opening the gate, the proof shows that the design
and the mutant hold the same register values in every cycle. The outputs of
staging depend only on its registers and inputs, so they agree as well. The
proof does not cover the gate cell itself. It assumes that the cell passes
an edge exactly when its enable, latched while the clock is low, is high,
as the cell model of the testbench does. It is a proof on the RTL, and the
netlists are held to the RTL by the equivalence check with scan_en low. The
RTL has no scan path, so shift through the chains is left to ``make
scan-shift``. The packer's clock gate is not part of the proof.
``make gate-proof`` is not part of ``make ci`` or ``make signoff``.
