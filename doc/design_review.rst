Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and each fault below was shown with a failing
case. A second set of cases (rows 16 to 19) was found later by reading the
plan, and the plan of release 1.2's core_clk tree was reviewed the same way
(rows 20 to 24). Rows 25 and 26 are the two defects of release 1.2's RTL
that release 1.3 fixes with spare cells, and rows 27 to 31 come from the
review of that fix's plan. The fix is in ``plan.rst`` and
``interface.rst``. Rows 32 to 36 come from the review of the 1.33 GHz
grade's plan (``plan.rst``, Speed grade at 1.33 GHz), and rows 37 and 38
from the review of its first full pass. Rows 39 to 45 come from the review
of the power-recovery revision's plan (``plan.rst``, Power recovery), with
results from its first full pass r40, and rows 46 to 49 from the reading of
r40's final layout for the revision's closure (runs r42 to r47). Rows 50 to
53 are four cases of one deskew defect of release 1.3's RTL, which the
deskew fix mends in all three configurations, and row 54 a check that
passed below the figure it stands for. The column "Covered
by" names the testbench run (``+test=NAME``) or flow step for the row, and
the last column gives its result on release run r30 of release 1.3
(``runs/r30-release.rst``), which signs off release 1.2's layout and the
fix, or for rows 32 to 38 on the grade's runs r31 to r36, which release
run r37 of release 1.4 repeated (``runs/r37-release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 26 19 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - The four quads of one read were mapped one a cycle after a pacing
       decision per character, so a gap or parity slot inside a read stretched
       the read-to-write latency to 14 or 15 cycles and made it vary.
     - serious
     - One decision admits a group of four character times. Parity and
       single characters fall only between groups. The de-interleave is
       wiring in the read-register cycle, and RS runs beside the encoder. The
       fourth quad is written 9 cycles after the read.
     - latency script on RTL and routed netlist (``make latency``), and
       ``thresholds`` (frequent holds)
     - Passed: 9 cycles on the RTL and on the routed netlist, and ``thresholds``.
   * - 2
     - Every cycle wrote a gap or data character, 1.0625 G characters a
       second into FIFOs drained at 555.6 M, which overflowed them in about
       67 cycles.
     - serious
     - A third outcome, no character, at or above THRESHOLD.
     - ``thresholds`` at 18 and 31, UNDERFLOW and LANE_OVERFLOW read clear
     - Passed.
   * - 3
     - Overflow was judged against the slowest link, so a link 200 words
       ahead overwrote unread words while the read side lagged by the
       pacing backlog.
     - serious
     - Each buffer is judged against its own read pointer. The tolerated
       skew is 1,024 pixels less the backlog.
     - ``skew_lead0``, ``skew_lead3`` (160 words, delivered), ``skew_over``
       (200 words, flagged and recovered)
     - Passed. OVERFLOW is set only at 200 words.
   * - 4
     - HDMI sends 4:2:0 one line at a time, but line 2n+1 cannot wait in a
       1,024-pixel buffer while line 2n is sent.
     - serious
     - None within the fixed buffer size. Line pairs are sent as quads in
       column order, and the sink must accept that order.
     - scoreboard order check in every run; ``integration.rst`` lists it as
       open for the sink
     - Passed in every run. Open for the sink.
   * - 5
     - Registers behind a clock gate closed at reset missed the synchronous
       reset, so the in-flight count could power up above the threshold and
       video never started.
     - serious
     - clock_gate ORs the domain's reset into the enable.
     - four-state simulation with the link disabled through reset
       (``make xcheck``), ``resets_alone``
     - Passed on the RTL and on the routed netlist (``runs/r05-scan-out.rst``).
   * - 6
     - A scan link that changes domain through its lockup latch was an
       unconstrained core_clk to sdi_clk path in func mode.
     - serious
     - Each domain-changing scan link is bounded as a crossing in a second
       functional SDC read after stitching.
     - sign-off constrained and crossings checks after stitching (scan
       stitching not built yet)
     - Passed: sign-off crossings, constrained and slack in func mode with ``func_scan.sdc``.
   * - 7
     - In shift mode all four trees run on test_clk, so each functional
       crossing missed hold by the trees' insertion difference. The flow also
       saw no edge through clock gates with scan_en held at 1.
     - serious
     - The flow repairs with scan_en and test_mode free. shift.sdc excludes
       functional crossings from hold, because scan_en deselects D.
     - sign-off slack in shift mode at FF, hold-buffer share script
     - Passed: shift-mode hold slack +8.1 ps at FF, hold buffers 4.32% of cell area.
   * - 8
     - A reassembly macro turned by 90 degrees leaves its M4 pins without
       access under its M1 to M4 blockage.
     - serious
     - Macros stay upright in two facing pairs that share 20 um channels.
     - floorplan check (macro orientation), global and detailed routing
     - Passed: every macro upright, 0 routing violations.
   * - 9
     - A 50 ps macro clock lead at FF grows to 85 ps at SS and breaks the
       80 ps skew budget.
     - serious
     - A lead of about 20 ps at FF inside the budget, plus one or two delay
       cells per macro input.
     - skew and insertion script, hold-buffer share script (clock tree not
       built yet)
     - Passed: core_clk skew 42.6 ps at SS (79.1 ps in release 1.1, 62.3 ps in release 1.0, ``runs/r14-signoff.rst``), hold buffers 4.32%. The macro lead came out smaller than first planned (``runs/r02-route.rst``) and is now chosen per macro (row 22).
   * - 10
     - One feed point per bump read 2.7% static drop at this power density.
     - serious
     - Several points per bump across the pad on wide M9 straps.
     - sign-off ir check (routing not reached yet)
     - Passed after the bump rows moved onto the M8 straps (``runs/r03-ir-drop.rst``) and the M8 and M9 straps widened to 2 um (``runs/r10-signoff.rst``): 1.70% VDD, 1.51% VSS.
   * - 11
     - The link load was given as 89% during active video. It is 109% at
       one quad per character time.
     - minor
     - Figures corrected and the skew split sized from the backlog.
     - ``plan.rst`` derivation, reference model ``rates``, ``skew_lead0``
     - Passed: the model's backlog is 87 words, the skew runs pass.
   * - 12
     - A bank could go active with packets from two commits back, writes
       after a commit landed in the committed bank, and with no video the
       commit never completed.
     - minor
     - COMMIT_PENDING, writes refused while pending, an immediate swap
       while no video arrives, whole-slot writes.
     - ``packets``
     - Passed.
   * - 13
     - The throughput figure equalled 2,376 exactly and fell below it with
       any start-up time in the window.
     - minor
     - Counted from the first input position to the last, with every pixel
       delivered, and sdi_clk up to 1% fast in the workload.
     - ``workload`` (FIGURE raster_mpix_s)
     - Passed: 2,385.2 Mpixel/s.
   * - 14
     - A reset line-number register made the first mid-line word after a
       reset a line start, misaligning the first line pair.
     - minor
     - A line start counts only once two line numbers seen since the reset
       differ.
     - ``resets_alone`` (reset in mid-line)
     - Passed, with a reset released just before blanking.
   * - 15
     - A ring frame that began before the synchronized release lost its head
       and its tail could be taken as a frame for this node.
     - minor
     - The node ignores its input until ring_rx_valid has been low once
       after the release.
     - ``resets_min`` (frames around the release)
     - Passed.
   * - 16
     - Four lane FIFOs with their own synchronizers can resolve a flush
       release in different cycles, leaving one lane a character ahead for
       good.
     - serious
     - One FIFO control (pointers, flush, synchronizers) for four 18-bit
       storage arrays.
     - lane-alignment check of the sink in every run, ``resets_alone``
       (frl_rst_n alone)
     - Passed in every run.
   * - 17
     - Rewriting one InfoFrame slot and committing brought back stale or
       undefined contents in every other slot.
     - serious
     - After each swap the new active bank is copied into the shadow, and
       the commit stays pending until the copy ends.
     - ``packets`` (one slot updated, others checked)
     - Passed.
   * - 18
     - A core reset alone lost the configuration while the ring still read
       it back as set, and a toggle handshake could repeat a commit.
     - serious
     - Configuration crosses on a loop that resends it every round, both
       ends of every ring channel are reset when either side is, a command
       in flight is dropped and never repeated, and no packet is sent after a
       core reset until the next commit.
     - ``resets_alone`` (core_rst_n alone), ``packets``
     - Passed.
   * - 19
     - In a scan capture cycle D is selected, so with all four trees on one
       test clock a crossing can capture a value that changed in the same
       cycle, although both modes sign off clean.
     - serious
     - Capture pulses only one clock port at a time while the other three
       are held low. Shift still drives all four. This is a requirement on
       the chip's clock controller and the test patterns.
     - ``integration.rst`` (not testable in the block, open)
     - Not testable in the block. Open.
   * - 20
     - The tree was to be tested on release 1.1's placement with the spares
       taken out. The spare flops' clocks are tied, so they are not sinks,
       every sink stays where legalization moved it, and the old clock stage
       would pass.
     - serious
     - The clock stage runs on release 1.0's scan-stage database and on
       release 1.1's, and the trees are compared before repair. The old
       stage is shown to fail first.
     - ``make clock-swing`` (``runs/r20-two-placements.rst``)
     - Old stage failed (11 ps of skew, 70 ps of insertion apart); the
       written trunk within 4.0 and 1.0 ps, every trunk cell equal.
   * - 21
     - Mutant 15 was to be caught by a testbench assertion on the staging
       clock gate, but the bench may not reach inside the design, the gated
       clock reaches no port, and the RTL is locked.
     - minor
     - The mutant's equivalence rests on a committed property check of
       staging, seen to fail on a copy without a hold term.
     - ``make gate-proof`` (``runs/r17-gate-proof.rst``)
     - Proved and covered.
   * - 22
     - The skew counts the macro clock pins, and the planned lead of 20 ps
       at FF grows to about 34 ps at SS, which left 26 ps of a 60 ps skew
       aim for the registers.
     - serious
     - The lead is chosen in the budget per level, about 15 ps at FF, and
       measured per macro on the final layout.
     - ``doc/plan.rst`` (Core clock tree), ``runs/r19-core-clk-trunk.rst``
     - Leads 11.2 to 15.6 ps at FF and 14.2 to 26.0 ps at SS; skew 42.6 ps
       at SS.
   * - 23
     - Every aim of the release could be listed away as missed.
     - serious
     - core_clk skew, insertion and FF hold no worse than release 1.1 at
       every corner, the other domains no worse, and the two-placement test
       are gates; only the further aims may be listed.
     - ``make clock-tree`` and sign-off slack beside release 1.1's
       (``runs/r19-core-clk-trunk.rst``)
     - core_clk and FF hold better at every corner. The other domains'
       24 figures are at or under release 1.1's after the leaf balance of
       ``runs/r24-leaf-balance.rst``, which mended the 8 that release run
       r22 left worse by 0.2 to 1.1 ps (``runs/r23-other-trees.rst``).
   * - 24
     - In shift mode one test clock drives all four trees, so a skew figure
       per clock means nothing there.
     - minor
     - The tree aims hold in func mode only; shift is judged by its hold
       slack and the shift clock window.
     - sign-off slack in shift mode, ``make shift-clock-window``
     - +8.1 ps of hold at FF; window 52 ps.
   * - 25
     - A CMD write while core_rst_n is low, or within two ring_clk cycles
       of its release, is acknowledged with CMD_BUSY 0 and no CMD_DROPPED
       and never carried out: the command crossing blocks its start during
       the flush but does not report busy (release 1.2).
     - serious
     - CMD_BUSY also covers the crossing's flush, so the ring node refuses
       and flags the write (release 1.3, spare cells of group g22).
     - ``registers`` with the fix's test patch
     - Failed on release 1.2's RTL, passes on the fix's RTL and routed
       netlist (``runs/r27-status-fix-cases.rst``, r29).
   * - 26
     - At THRESHOLD 0 with video running, a clear of UNDERFLOW leaves it at
       0 while the lanes still send idle words: the core took only the
       edges of the egress's level (release 1.2).
     - serious
     - UNDERFLOW is set from the synchronized level (release 1.3, the
       XNOR of the edge detector with one input tied high).
     - ``thresholds`` with the fix's test patch
     - Failed on release 1.2's RTL, passes on the fix's RTL and routed
       netlist (r27, r29).
   * - 27
     - A route of the whole database for a metal-only fix lets the detailed
       router move neighbours and the clock trunks, so frozen layers, clock
       trees and a rerouted-net bound would fail or mean nothing.
     - serious
     - The changed nets are routed alone from the patched DEF with every
       other net held as special wiring, and their wiring is spliced into
       the patched DEF. The rerouted-net goal is the count that the route
       logs.
     - sign-off frozen with ``layers``, goals, ``make status-fix-checks``
       (clock trees, up to commit ebc814c)
     - 7 nets rerouted, of 7 logged; layers V3 to M9 unchanged; clock-tree
       figures as release 1.2's (``runs/r28-status-fix-route.rst``).
   * - 28
     - No order of the two byte writes makes a change of LINE_WORDS safe:
       the configuration crosses as one word in every round, and deskew
       takes LINE_WORDS at each line pair start.
     - minor
     - ``interface.rst`` (Changing LINE_WORDS) gives a procedure that works,
       LINK_EN cleared around the two writes, confirmed from the RTL.
     - ``line_errors`` (changes to 0 and to 40 by the procedure)
     - Passed, release 1.2 and the fix.
   * - 29
     - tb/runs.txt holds the twelve runs that the design check allows, and
       changes to tb/ for the silent cases would stale a test patch made
       first.
     - minor
     - The silent-case checks landed in tb/ first (commit 628bc63), inside
       existing runs, and the test patch is made against that tb/ with its
       cases inside existing runs.
     - bench of both configurations, CI
     - Both configurations pass with twelve runs.
   * - 30
     - Leaving logic out of the frozen table frees every cone, because
       equivalence proves the netlist equal to whatever the patch says and
       the bench only samples.
     - serious
     - logic is kept, with except naming the 541 registers that the check
       prints without it (the ring node's guarded registers, the command
       crossing's request and hold, status[5]).
     - sign-off frozen
     - Passed, 541 changes allowed and no other.
   * - 31
     - CI would not run coverage and mutants on the RTL that ships.
     - minor
     - CI runs the fix's configuration with the same function checks as
       the main one (``make ci-fix-function``).
     - CI
     - Passed (``runs/r30-release.rst``).
   * - 32
     - The bench took ``+period_ns`` as the core period only between 0.8
       and 1.1 ns, so the 1.33 GHz grade's runs went on at 0.9412 ns and
       ended BENCH PASS, and sign-off's bench and power checks of the grade
       had no run at its clock. The check benches had a fixed 470.588 ps
       half period.
     - serious
     - The core window takes 0.7 to 1.1 ns, one comparison changed and no
       check (commit c694c11), before tb/ is locked. The check benches take
       the period from the build (``CORE_PERIOD_PS``) and print it.
     - sign-off bench and power of ``frl_bridge_fast``, ``make GRADE=fast
       latency xcheck latency-routed xcheck-routed``
     - All 12 runs pass at 0.75 ns, their logs give the core at 0.7500 ns
       (``runs/r31-fast-bench.rst``); latency 9 cycles and line delay 0.78
       cycles at 750 ps on RTL and routed netlist (r33).
   * - 33
     - The floorplan sized the die from the netlist's area at 52%, so a
       grade with a row's worth more or less area moved the die, the bands
       and every pin, and the frozen outline, pins and pin order failed.
     - serious
     - A grade gives its die (``FLOORPLAN_DIE``), the floorplan stops
       outside 52 +- 0.5%, and the floorplan check holds the die as given.
       Synthesis at 750 ps uses LVT and SLVT.
     - ``make GRADE=fast check-floorplan``, sign-off frozen of
       ``frl_bridge_fast`` (ports, pins, pin order, outline)
     - 51.99%, 52.28% with the spares, in release 1.3's die; both checks
       seen failing on a smaller die or another given die (r32); frozen
       passed (r33).
   * - 34
     - The budget left out core_rst_n, which is bounded by one core period
       and had needed 759 to 775 ps in release 1.0, so at 750 ps it would
       be 9 to 25 ps short on a fan-out to every core register.
     - serious
     - The bound stays one period with its reason. The path is a group of
       the trial's path table. The planned buffer tree from the test-mode
       bypass is not built, because the fan-out keeps more margin than the
       rest of core_clk at every corner (row 38).
     - ``make GRADE=fast path-groups reset-fanout``, sign-off slack
     - Closed on the final layout (``runs/r35-fast-reset-fanout.rst``):
       bound met by 130 ps at SS, and more setup and hold slack than
       every other core_clk path at SS, TT and FF.
   * - 35
     - The power estimate left out the six ungated macro clocks (2.69 pJ a
       cycle each, 21.5 mW at 1.33 GHz), which puts the grade near 56 to
       58 mW and the static drop near 2%, with the M8 and M9 straps at
       their widest.
     - serious
     - Power and drop are measured at the grade's first layout with the
       workload at 750 ps; remedies keep the M9 supply pins and the bumps.
     - sign-off power and ir of ``frl_bridge_fast``,
       ``make GRADE=fast grade-abstract-check``
     - 56.9 mW; 2.11% on VDD at the east edge with release 1.2's grid;
       four M8 strap pairs added inside the core, M9 pins and bumps
       unchanged (r32, r33).
   * - 36
     - One trunk list and one spare list served both layouts: regenerated
       from the grade they would change release 1.2's tree and spares and
       the hash that the status fix checks, and kept they fail the grade's
       trunk and spare checks.
     - serious
     - The grade has its own lists from the same generators
       (``trunk/fast/core_clk.txt``, ``spares/fast/spares.txt``), each with
       its check; release 1.2's lists stay.
     - ``make GRADE=fast trunk-check spares-check``, ``make trunk-check
       spares-check``, release 1.2's DEF hash
     - Both pairs match their generators; release 1.2's DEF and the fix's
       rebuild to their hashes (r33).

   * - 37
     - At 750 ps the placer drew the four ingress FIFOs out of the west
       band into the rows round the reassembly stack (r33), so the
       data-flow plan no longer placed the block and the core_clk trunk
       generator dropped its west seed.
     - minor
     - One placement trial with each link's FIFO held to its quarter of the
       band, beside the r33 placement, compared at placement, global route
       and the final layout. Regions that bound the registers alone
       overflowed global routing, and regions kept through legalization
       broke the sdi_clk tree; regions in global placement only, with the
       gates between the registers, were compared. The band is kept
       (``INGRESS_BAND`` in ``grades/fast/grade.mk``), with the grade's
       lists generated again.
     - ``runs/r34-fast-ingress-band.rst``, ``make GRADE=fast
       check-floorplan`` (each link's registers in its strip)
     - core_clk skew 42.5 against 48.7 ps at SS, 297 cells and 32 hold
       buffers fewer, the west trunk seed kept; core_clk setup 6.9 ps
       lower in the flow (r34); the grade's sign-off passed with it
       (r36).
   * - 38
     - The core reset fan-out had no figures of its own beyond the bound's
       slack, so row 34 could not be closed or the planned tree shown to
       be needed.
     - minor
     - ``make reset-fanout`` gives, from the final layout, the bound's
       slack at SS, setup and hold through the tree in func mode at SS, TT
       and FF beside every other core_clk path, both sources in shift
       mode, the arrival spread at the tree's leaves and its buffer depth.
     - ``make GRADE=fast reset-fanout``, an own check of the grade's
       sign-off
     - Bound met by 129.9 ps at SS; through the tree +111.3 ps of setup at SS and +48.4 ps of hold at FF, against +72.0 and +8.4 ps for every other core_clk path; 13 buffers in at most five levels (r35). The tree would be needed at a period under
       about 620 ps or a larger fan-out.

   * - 39
     - The plan put an ICGx1 in place of the BUFx4 at each macro clock pin
       (25 fF). Liberty gives it 131 ps of delay and 268 ps of slew at SS
       against the buffer's 59 and 74 ps, so the reassembly macros' pins
       would have moved about 75 ps later: the lead a lag, insertion about
       355 ps, skew 82 to 107 ps, and about 31 ps more hold on each of the
       552 reassembly inputs at FF.
     - serious
     - ``clock_gate`` takes a drive strength (``DRIVE``), and the macro gates
       are ICGx4: 59 ps and 78 ps of slew at SS against the BUFx4's 67 and
       80 ps at 25 fF and 40 ps of input slew (31 and 37 ps at FF against 37
       and 39 ps). The gates take the macro buffers' places in the trunk,
       with the same delay cells, and each macro's lead is measured.
     - ``make GRADE=lp clock-tree macro-lead``, sign-off slew and hold,
       ``hold-share``
     - Leads 11.3 to 30.3 ps at SS and 10.0 to 21.1 ps at FF (release
       1.2: 14 to 26 and 11 to 16 ps); core_clk skew 44.4 ps, insertion
       299.1 ps at SS (r47, first pass r40: 7.1 to 41.2 ps, 56.5 and
       313.2 ps). Row 48 gives the leads' causes.
   * - 40
     - Replacing each lane FIFO word's write multiplexer by its gate would
       remove at least 202 um2 (2,304 AOI22 cells), and the other
       candidates about 80 um2 more, which takes the fixed die's
       utilization to 51.0 to 51.3%, outside the 52 +- 0.5% band.
     - serious
     - The load enables stay in the RTL behind the gates, so cell area grows
       by the gates alone; each gate's area is given in the plan.
     - ``make GRADE=lp check-floorplan``
     - 8.6 um2 more cell area than release 1.3's RTL in synthesis;
       51.99% at the floorplan and at global placement, within the band
       (r40).
   * - 41
     - The ingress read pointers clear on the SDI side's reset as well
       (``rd_flush = rd_rst | wr_rst_seen``). With the read side gated on
       pops and the core reset alone in its enable, an sdi_rst_n alone
       leaves the read pointer where it was while the write pointer clears,
       and deskew pops stale words after the release.
     - serious
     - A gate's enable holds every synchronous clear and flush of its
       registers; the ingress read sides are not gated. None of the gated
       registers has a clear, and the lane FIFO's gates take the core reset
       alone, since its write reset also holds LINK_EN low.
     - ``make lp-gate-proof``, the bench's reset runs, ``make GRADE=lp
       gate-count-routed``
     - Proofs pass, and each of nine tasks that drops one enabled cycle
       fails; the bench passes its 12 runs on the revision's RTL (r40).
   * - 42
     - A bank gate below a register tap adds a level, 20 to 46 ps at SS,
       against 37 ps of skew headroom, and hold on the lane FIFO's D pins
       loses as much. The trunk generator stopped unless it found exactly
       two gates and six macro pins.
     - serious
     - The generator sorts gates into kinds and accepts release 1.2's set or
       the revision's. Gate taps of their own, off the hub or the root, came
       one level late (r39), so each bank gate stands in a register tap's
       place on a branch, a third west branch takes the gates south and west
       of channel A, and the lane storage's gates keep a tap of their own off
       the root with a delay buffer.
     - ``make GRADE=lp trunk-check clock-tree hold-share``
     - Skew 44.4, 37.2 and 35.6 ps, insertion 299.1, 220.0 and 176.2 ps at
       SS, TT and FF, within 80 and 350 ps, against release 1.2's 42.6 and
       288.2 ps at SS; hold buffers 4.78% against release 1.2's 4.32% (r47;
       first pass r40: 56.5 and 313.2 ps, 6.66%). Rows 46 and 47 give the
       closure.
   * - 43
     - The locked limits hold no power goal. With every enable stuck at 1
       the proofs, the bench and equivalence all pass, and sign-off passes at
       49.6 mW.
     - serious
     - power_mw at most 38.0 and clock_power_mw at most 3.42 are goals of
       ``signoff/frl_bridge_lp.toml``. A workload count on the routed netlist
       compares each gate's edges with the cycles in which its registers
       must load or clear or the core reset is high, and checks each macro's
       clock in every cycle with ce high.
     - sign-off goals, ``make GRADE=lp gate-count-routed
       gate-count-held-open``
     - 29.2 mW and 2.23 mW of clock power (r40). Every gate's edges equal
       its required cycles (u_rb gates 19.7%); with u_rb0's enable forced
       high the count fails, "never closes".
   * - 44
     - The grade added 6 min 53 s to CI, and the revision adds the same
       checks, which in series would take CI to about 23 minutes.
     - minor
     - CI runs four chains side by side (release 1.2's function checks and
       the fix's, release 1.2's flow, the grade's, the revision's), four
       threads each.
     - CI on a clean clone
     - 11 min 35 s with four configurations, the revision's included
       (``runs/r40-lp-first-pass.rst``), against 16 min 3 s for three in
       series; 10 min 28 s at release 1.5 (commit b3fc4dc, with the release
       run beside it).
   * - 45
     - Three smaller faults of the plan: rd_out is not release 1.3's in idle
       cycles (the model drives unknown after an idle edge, a gated macro
       holds its word); rb_ce passes the packer's restart logic, not
       registers alone; the macro clock energy is macro power, so the
       clock-power aim rests on the bank gates.
     - minor
     - The macro gate proofs compare at the registers that load read data
       (raster read data, staging packet and copy registers), not at
       rd_out; the latency is measured, not assumed; the prediction derives
       clock power from the bank gates.
     - ``make lp-gate-proof``, ``make GRADE=lp latency latency-routed``,
       ``runs/r38-lp-power-plan.rst``
     - Proofs pass; 9 cycles on RTL and routed netlist; clock power
       predicted 2.10 mW, measured 2.23 mW (r38, r40).
   * - 46
     - In r40 the registers behind the bank gates on the west branches
       arrived last (deskew link 0's write bank at 313.2 ps at SS), and
       core_clk read 56.5 ps of skew and 313.2 ps of insertion against
       release 1.2's 42.6 and 288.2 ps. Below a clock gate the tree builder
       put a root buffer and one or two levels more than below a register
       tap (82 ps below the gate against 33 below a tap), and the three
       widest deskew gates hung from the hub, whose longer net delayed every
       branch.
     - serious
     - A BUFx16f after each of the revision's gates takes its registers, so
       the builder builds one level of leaves below it, as below a tap
       (``gatebuf`` entries of the trunk list), and every bank gate hangs
       from its nearest west branch. Tried and not kept at the clock stage:
       ICGx4 bank gates alone (the root buffer stayed), the builder's
       options, and gates that drive leaves of their own in a tap's place
       (the gate took 57 ps into its leaves' wires).
     - ``runs/r42-lp-gate-leaves.rst``, ``r43-lp-gate-buffers.rst``,
       ``r47-lp-closure.rst``; ``make GRADE=lp clock-tree``
     - Skew 44.4 ps and insertion 299.1 ps at SS (r47), from 56.5 and 313.2
       (r40) and 43.6 and 302.0 (r43); at the clock stage 64.0 and 340.0 ps
       against 77.9 and 361.5. Left above release 1.2's aim by 1.8 and
       10.9 ps after three attempts: the gate and its buffer take about
       60 ps where a register tap takes 34, and the latest registers are
       those behind the west branches' gates.
   * - 47
     - Hold buffers took 6.66% of cell area in r40 against release 1.2's
       4.32%. Counted by path class, the scan links grew from 951 to 2,342
       buffers: 1,571 of them sat on links between registers of two
       different gates, which share no clock path below the trunk, so hold
       pays for the derates of both branches (13 to 19 ps). The chains
       crossed between gates about 2,200 times, against about 500 in
       release 1.2.
     - serious
     - The revision's scan chains keep each gate's registers, and the
       ungated ones, in runs of their own within their domain, nearest
       first (``SCAN_GATE_GROUPS`` in ``grades/lp/grade.mk``). The tree
       changes of row 46 and the staging macros' leads of row 48 cut the
       macro-input and other-gate classes. Release 1.2's chains are
       unchanged.
     - ``make hold-classes``, ``make GRADE=lp hold-share``,
       ``runs/r47-lp-closure.rst``
     - 4.78% (3,821 buffers) on r47's final layout. At the clock stage on
       one placement: 5.70% with the old chain order, 4.05% with the
       grouped chains, 3.33% with row 46's trunk as well (r47).
   * - 48
     - The macro leads of r40 were 7.1 (u_stage1) to 41.2 ps (u_rb0) at SS,
       outside release 1.2's 14 to 26 ps. The staging macros' gates kept
       release 1.2's three delay buffers while their gated input registers
       came earlier; u_rb0's input registers were the latest banks of all.
     - minor
     - The revision's staging macro gates take two delay buffers, and once
       the deskew write gates hung from the west branches, u_rb2's gate
       takes one BUFx2 (``revision_macro_delays`` in the trunk generator).
     - ``make GRADE=lp macro-lead``, ``make hold-classes``
     - At SS 24.0 and 21.8 ps (staging), 29.3, 27.4, 30.3 ps (u_rb0, u_rb1,
       u_rb3) and 11.3 ps (u_rb2); at FF 13.2, 15.5, 18.6, 17.4, 21.1 and
       10.0 ps (r47). Four of six are outside release 1.2's range by 1 to
       5 ps: the smallest delay buffer moves a lead by about 20 ps at SS
       (u_rb2: 38.4 to 13.5 ps at the clock stage, BUFx4 and BUFx8 gave
       8.8 and 12.4), against a range 12 ps wide.
   * - 49
     - The revision's shift clock window was 36 ps in r40 (ring_clk late, at
       scan_in[15]) and 11 ps in r43 (core_clk late, at scan_in[13]),
       against the 48 ps that ``integration.rst`` promises for both
       grades. Shift mode counts the scan ports from the register nearest
       the mean arrival over all four trees, the flow from the mean of each
       chain's own domain, and the ECO stage's 35 ps scan-port aim is
       measured on a reference pin of its own session.
     - serious
     - The revision's layout constraints (``constraints/lp/flow.sdc``) add
       the 48 ps window to every scan input's hold, on top of the core
       chains' 30 ps, so repair leaves it whatever register shift mode
       counts from.
     - ``make GRADE=lp shift-clock-window``
     - 77 ps at FF and 160 ps at SS (r47).
   * - 50
     - sdi_rst_n while a line pair is read with link 2 131 words behind,
       505 words into its line 1317. The raster waits at link 2's address
       for a word that the flush has taken; links 0, 1 and 3 write line
       1318 behind that address, overflow and drop its entry, so line pair
       1318 is never sent and STATUS reads 0x1F.
     - serious
     - While a line pair is read, a full buffer with another link that has
       written no word at the raster's address ends the pair as a short
       line, with LINE_ERROR and no OVERFLOW (``eco/deskew_fix/rtl.patch``,
       ``plan.rst``, Deskew and Resets).
     - ``resets`` (``eco/deskew_fix/tb.patch``)
     - Fails on release 1.3's RTL, passes with the fix: 1318 sent with a
       frame start, STATUS 0x10 (r49).
   * - 51
     - Line 1500 carries 232 words on link 3 only. The raster waits at link
       3's address 232 until its next line starts, links 0 to 2 overflow
       behind it and drop line 1501's first word, so line pair 1501 is lost
       and STATUS reads 0x1F.
     - serious
     - As row 50.
     - ``line_errors``
     - Fails on release 1.3's RTL, passes with the fix: 1501 sent, STATUS
       0x10 (r49).
   * - 52
     - Line 1503 is missing on link 3, or line 1506 carries number 3554
       there. Links 0 to 2 count their fill from an oldest entry that link
       3 never matches, overflow after 256 words and remove it, so the
       mismatch rule never sees it: STATUS reads 0x07 or 0x0F and no
       LINE_ERROR.
     - minor
     - While no line pair is read, a buffer that is full counted from its
       oldest entry drops that entry with LINE_ERROR and no OVERFLOW.
     - ``line_errors``
     - Fails on release 1.3's RTL, passes with the fix: STATUS 0x10 in both
       (r49).
   * - 53
     - LINK_EN taken while links 0 to 2 are in the blanking after line 3346
       and link 3, 155 words behind, is still in it. Link 3 alone counts
       line 3347, whose entry fills its buffer: STATUS reads 0x08 on a link
       that delivered every word. Core and SDI resets released between
       skewed links do the same.
     - minor
     - As row 52: the entry is dropped with LINE_ERROR.
     - ``resets``
     - Fails on release 1.3's RTL, passes with the fix: 3348 sent, STATUS
       0x10 (r49).
   * - 54
     - The shift clock window check failed only when a clock port failed at
       zero offset, and printed PASS for any window: r40's 36 ps and r43's
       11 ps passed against the 48 ps that ``integration.rst`` promises the
       chip for every layout. The 1.33 GHz grade's first layout with the
       deskew fix then read 45 ps at FF.
     - serious
     - The verdict fails below 48 ps at FF or SS (``WINDOW_FLOOR_PS``), and
       the grade's layout constraints (``constraints/fast/layout.sdc``) give
       every scan input that window as hold, as the revision's do.
     - ``make shift-clock-window``, ``tests/cases/shift_window_below_floor``
     - Fails on the bad input (36 ps at FF, 11 ps at SS) and on the grade's
       first layout (45 ps, r50); passes on the three layouts of r51.

Mutant survivors
----------------

The sign-off command's mutant check on release run r11 drew 30 mutants over
all modules and 20 in control logic with its fixed seed, and seven of them
survived the testbench. Each was worked out again from the RTL and the
specification. Two showed a fault that a test against the specification can
see, and ``packets`` and ``resets`` now check for it. The other five cannot be
told apart from the design by any such test, for the reasons in the table. The
check was then run again with the new testbench (``signoff run
signoff/frl_bridge.toml --only mutants``), which drew the same 50 mutants.

.. list-table::
   :header-rows: 1
   :widths: 4 22 34 14 12

   * - #
     - What the mutation does
     - Case that tells it apart, or why there is none
     - Run
     - Result
   * - 3
     - ``deskew.sv`` line 91. Link 2 takes its captured word even while a
       buffer read holds its write register, so the held word is
       overwritten before it reaches the macro.
     - Two words of link 2 must be readable in consecutive core_clk cycles.
       A link delivers at most one word per sdi_clk cycle, at least 7
       core_clk cycles apart, and the write register waits at most one
       cycle, because reads come at most once in four cycles. A simulation
       with sdi_clk at 1.7 ns (about 590 MHz) catches it, at 2.0 ns it does
       not.
     - outside the specification
     - Survived.
   * - 9
     - ``command_sync.sv`` line 47. The core end of the command channel is
       never flushed, by core_rst_n or by ring_rst_n.
     - A command delivered during a core reset is ignored, because the reset
       of core_control and staging has priority, and the ring end still
       drops its request on either reset, so nothing starts or repeats after
       the release. The outputs differ only when ring_rst_n falls before the
       first core_clk edge that samples a new request. The design then drops
       the command and the mutant carries it out. If ring_rst_n falls after
       that edge, the design carries it out as well. The two events are
       asynchronous and meet in the synchronizer, so either outcome is
       correct.
     - equivalent
     - Survived.
   * - 15
     - ``clock_gate.sv`` line 16, at the staging clock gate. Its test enable
       is the inverse of scan_en, so in operation the gate is always open.
     - The gate's enable is high in every cycle in which a register behind
       it can change, so an extra clock edge loads each register with its
       own value. The last copy capture follows a cycle that either captured
       or served a packet read, and both keep the enable high. A property
       check of staging from reset with free inputs (``make gate-proof``,
       ``tests/formal/staging_gate.sby``) clocks all 16 registers behind
       the gate on every edge and proves on abc pdr that none of them
       changes after a cycle with the enable low
       (``runs/r17-gate-proof.rst``). The RTL has no scan path, so scan_en
       at 1 shows nothing either.
     - equivalent, ``make gate-proof``
     - Survived.
   * - 24
     - ``async_fifo.sv`` line 68, link 0. The write side starts its flush
       one sdi_clk cycle late when it sees a core reset, so a valid word in
       that cycle is written and the write pointer moves until the flush
       clears it one cycle later.
     - The extra word is written at the third sdi_clk edge after core_rst_n
       falls (within 21 ns) and the pointer is cleared at the fourth. The
       read side stays flushed for the whole reset, at least 60 ns, so it
       never sees the pointer move and the FIFO restarts empty. A core_rst_n
       pulse shorter than about four sdi_clk cycles (27 ns) would show it.
     - outside the specification
     - Survived.
   * - 97
     - ``packer.sv`` line 292. At a frame start the packet in the hold
       register is dropped whenever no packet is staged, also when it is
       partly sent. Slot 0 of the new frame then overwrites the rest of it,
       and every later packet is sent with the data of the next slot.
     - A frame start that meets a packet partly sent while the read of the
       next slot is still under way. ``packets`` now numbers twelve line
       pairs downward, so that each is a frame with PKT_COUNT 64, and pauses
       every link two words longer before each frame start, which moves the
       frame starts through the packet pattern. Slots 0 to 7 are compared in
       every frame.
     - ``packets``
     - Caught.
   * - 104
     - ``mirror_sync.sv`` line 39, status crossing. The core end no longer
       flushes on ring_rst_n, so after the release it first sends the copy
       that it took before the reset. STATUS and STATE then read as they
       were before the reset for about six ring_clk cycles.
     - A commit, then ring_rst_n held across the bank swap, then a read of
       STATE in the first frame after the release. The swap is more than 16
       ring_clk cycles old, so STATE must show the new bank with no commit
       pending (0x0C in ``resets``). The mutant reads 0x0F, the old bank with
       COMMIT_PENDING set.
     - ``resets``
     - Caught.
   * - 107
     - ``deskew.sv`` line 92. Link 2 pops its ingress FIFO whenever a word
       is there, even while its capture register is full and cannot be
       emptied, so the captured word is overwritten.
     - Three words of link 2 must be in flight at once, which takes words
       at about the core_clk rate. A simulation with sdi_clk at 1.0 ns
       catches it, at 1.7 ns it does not. The specification allows
       148.5 MHz.
     - outside the specification
     - Survived.

The new checks add 21 us of simulated time to the twelve runs (710 to
731 us). Five mutants now survive (3, 9, 15, 24 and 107). The testbench
catches 26 of 30 over all modules and 19 of 20 in control logic, against the
command's bars of 26 of 30 and 14 of 20 (release run r11: 26 of 30 and 17 of
20).

The revision's RTL (``grades/lp/rtl.patch``) draws its own 30 and 20
mutants with the same seed (``signoff run signoff/frl_bridge_lp.toml``, run
r40). The bench catches 27 of 30 and 19 of 20 in control logic, and the
command proves one of each equivalent. The four survivors are release 1.3's
own (3, 9 and 24, and 109, which is release 1.3's 107), with the same
reasons as above. Two mutants touch a clock gate, and both leave the
function as it is, so the bench cannot see them:

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 14

   * - #
     - What the mutation does
     - Power, and the check that sees it
     - Result
   * - 16
     - ``clock_gate.sv`` line 29. SE of deskew link 2's write gate is
       inverted, so the gate is open in every cycle in func mode, and in
       shift mode opens only when its registers load.
     - The gate's 88 registers and their leaves are clocked in every cycle:
       about 0.15 mW more (r38). The gated edge count on a netlist reports
       it as a gate that never closes, and the scan shift through its chain
       would fail.
     - Proved equivalent by the command.
   * - 92
     - ``clock_gate.sv`` line 16. The core reset is left out of deskew link
       3's write gate enable, so the gate stays closed during a reset.
     - None of the registers behind the gate has a reset, so nothing
       changes; the gate passes 116 edges fewer at the workload. The gated
       edge count on a netlist would report 116 edges below the required
       cycles.
     - Proved equivalent by the command.

The deskew fix (``eco/deskew_fix/rtl.patch``) moves the lines of
``deskew.sv``, so the same seed draws other mutants there. On the
1.0625 GHz block and the grade (sign-off runs of r50, before the case below)
the bench caught 26 of 30 and 17 of 20 in control logic. The survivors over
all modules are release 1.3's 3, 9, 15 and 24, with the reasons above. In
control logic three survived:

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 16 14

   * - #
     - What the mutation does
     - Case that tells it apart, or why there is none
     - Run
     - Result
   * - 105
     - ``deskew.sv`` line 98, link 2. The same mutation as release 1.3's
       107: link 2 pops its ingress FIFO while its capture register is full.
     - As for 107. A monitor over the twelve runs at both core periods
       counted no cycle in which a word waited behind a full capture
       register on any link.
     - outside the specification
     - Survived.
   * - 108
     - ``deskew.sv`` line 102, link 0. A reset or flush sets the capture
       register valid instead of clearing it, so after sdi_rst_n link 0
       judges its last word from before the flush. The first word after the
       flush then counts as a line start, against the rule that it only
       sets the reference.
     - ``sdi_rst_n in the blanking`` (added to ``eco/deskew_fix/tb.patch``):
       sdi_rst_n for 21 ns in the blanking after line 702 of every link.
       Line pair 703 must not be sent, 704 must be sent with a frame start,
       and STATUS must read 0x00. The mutant's extra line start on link 0
       sets LINE_ERROR (STATUS 0x10). A core reset cannot show it, because
       link_en is 0 when the stale word is taken.
     - ``resets``
     - Caught (r51 and r52, and on a copy with the mutation by hand; the
       revision's draw names it 110).
   * - 109
     - ``command_sync.sv`` line 47. The core end's flush leaves out its own
       reset and comes from the synchronized ring-end reset alone, which the
       core reset presets, so it starts one core_clk cycle late.
     - In that cycle a command can be delivered and acknowledged, but it
       lands in core_control and staging while their reset, which has
       priority, holds them. The ring end sees the core reset through its
       own synchronizer no later than the acknowledge, so CMD_BUSY, the
       request and every register read are the same. A test that asserted
       core_rst_n in the cycle of a delivery, for a slot write, a commit and
       a status clear, saw no difference at the ports.
     - equivalent
     - Survived.

The revision's draw on its RTL with the fix caught 27 of 30 and 18 of 20
before the case (its sign-off of r51), and 27 of 30 and 19 of 20 with it
(release run r52), the command proving 16 and 92 equivalent as before. Its
survivors are 3, 9 and 24 and 107 (105 above); 110 (108 above) is caught.
