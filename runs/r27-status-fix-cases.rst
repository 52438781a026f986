r27: the status fix's bench cases on release 1.2 and on the fix
=================================================================

Two defects of the register ring were found by reading release 1.2's RTL
against ``interface.rst`` and ``plan.rst``. Release 1.3 fixes both as a
metal-only change, so rtl/ stays as released and the fix's RTL and bench
changes are the patches ``eco/status_fix/rtl.patch`` and
``eco/status_fix/tb.patch``. This run shows each new case failing on
release 1.2's RTL and passing on the patched RTL.

A. A command written while the core end is in reset was acknowledged and
lost. ``command_sync.sv`` blocks its start during the flush, but its busy
output is ``req | ack_sync``, which is 0 then, so the ring node neither
refused the write nor set CMD_DROPPED. The patch adds the flush to busy.

B. UNDERFLOW was not set again while an underflow went on. The egress sends
a level, and ``core_control.sv`` took only its edges, so a clear during a
continuing underflow stayed cleared. The patch sets the bit from the
synchronized level.

Cases
-----

Both cases sit in existing runs, since ``tb/runs.txt`` already holds the
twelve runs that the design check allows.

- ``registers``: with core_rst_n held low, STATE must read CMD_BUSY 1, and
  writes of SLOT_INDEX, SLOT_DATA0, CMD 0x01 and CMD 0x02 must set
  CMD_DROPPED and leave SLOT_INDEX and SLOT_DATA0 as they were. After the
  release CMD_BUSY must read 0 in the first read, and STATE 0x00 once the
  copies follow the core again.
- ``thresholds``: at THRESHOLD 0 with video running, STATUS reads 0x20;
  after a write of 0x20 to STATUS, CMD_BUSY 0 and 20 more ring_clk cycles,
  UNDERFLOW must read 1 again.

The bench was built from tb/ of commit 628bc63 with the test patch applied,
once on rtl/ and once on rtl/ with the RTL patch (``make bench`` with
TB_FILES and TB_RTL pointed at the patched copies).

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2 RTL
     - Patched RTL
   * - registers
     - FAIL, 4 errors
     - pass
   * - thresholds
     - FAIL, 1 error
     - pass
   * - the other ten
     - pass
     - pass

The failing lines on release 1.2::

    [    50.636 us] ERROR CMD_BUSY reads 0 in a core reset (STATE 04)
    [    51.736 us] ERROR CMD_DROPPED not set by guarded writes in a core reset
    [    51.956 us] ERROR register 06 reads 16, expected 03
    [    52.176 us] ERROR register 20 reads e6, expected 19
    [    28.713 us] ERROR STATUS 0f 20 ring_clk cycles after clearing UNDERFLOW at THRESHOLD 0: bits 20 should be set

Release 1.2 reads STATUS 0x0f rather than 0x00 there, because the clear and
the wait stall the video long enough to set the four OVERFLOW bits.
UNDERFLOW is the bit that the case judges. The same runs in the simulator
fail and pass the same way, and both cases also fail on release 1.2 with
seeds 1 to 3. On the patched RTL eight further seeds of every run pass.

The sign-off command's function checks of the fix's configuration (lock,
design, bench, coverage, mutants) pass on the patched copies: 18 of 18
bench items, coverage 99.70% of lines and 99.12% of branches, 26 of 30 and
19 of 20 mutants caught, the same five survivors as release 1.2 (3, 9, 15,
24 and 107). The bench on the fix's routed netlist is sign-off's gatesim in
``r29-status-fix-signoff.rst``.

Not checked: case A does not follow a slot write through to the packets,
so "the slot was never written" rests on SLOT_INDEX and SLOT_DATA keeping
their values, CMD_DROPPED and STATE 0x00.
