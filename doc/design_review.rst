Design review
=============

The plan was reviewed before design work, against the requirements alone, by working concrete cases through it.
Each row below is a fault shown by a failing case, with the fix now in the design specification and the test or
run that covers it. Rows R1 to R16 come from that review. Rows C1 to C7 are cases found later and settled the
same way. Rows R6 and C2 also record a later change to their crossings and what working its specification through
found. Rows D1 to D4 come from the same kind of review of the unload and reset change of rows C5 and C6, given the
requirements and both specifications only. Row D5 comes from a review of the clock gates that the unload buffers gained
later, given the requirements, both specifications and the change.

Testbench runs are named by their plusargs (``+test=NAME``), and physical checks by their records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - At 126 x 195 um the band between the two macro rows is at most 27 um tall, which holds neither the compute
       logic nor the 33.6 um forward and backward stores.
     - serious
     - The compute area is a cross, a central column about 30 um wide joined to the band, with narrow pin
       channels at the west and east.
     - engine floorplan and placement runs, judged at global route (congestion map, layout picture, utilization
       script)
   * - R2
     - About 8,300 hold buffers on the macro inputs were missing from the cell budget and pushed utilization to
       51%.
     - serious
     - The 27,000 placed cells include scan, hold buffers, clock tree and repair, and the core is sized from that
       total.
     - cell counts at first synthesis and after placement, utilization script (run *engine route 1*: 51.2%;
       run *engine route 2*, with the cells grown by 1.29: 45.69%; run *engine signoff 9*, with each bank's
       registers kept and the outline held at its size of RTL freeze by the die area goal: 73,368 placed cells
       and 48.65%, the same in run *release 2*; run *closure 1*, with the post-route repair stage's 395 cells: 48.85%,
       open)
   * - R3
     - At 1.8 W/mm2 with each rail's bumps 50 um apart, the top's drop scales to 1.8% to 3.7% against its 1.5%
       share.
     - serious
     - Bumps 40 um apart per rail, feed points spread over each 16 um pad, M8 and M9 straps at least 1.6 um
       wide, stated as a package requirement in the integration notes.
     - signoff ``ir`` at both levels (run *engine signoff 1*: 0.95% in the engine; run *engine signoff 2*, with
       M5 straps every 2.7 um: 0.30%, closed in the engine; the top in run *cluster signoff 2*: 2.42% and
       2.82%; run *cluster signoff 4*, with M7 every 1.35 um over the engines and 2.0 um M8/M9 straps every
       3 um: 1.05% and 1.28%, closed at the top, and the same in run *cluster signoff 6*; run *engine signoff
       9*: 0.36%; run *release 2*: 0.36% in the engine, 1.12% and 1.36% at the top; run *closure 1*: 0.36%, 1.12%
       and 1.36%)
   * - R4
     - With a two-flop reset synchronizer, a write in the first cycle after ``fab_rst_n`` ends completes with
       OKAY and changes nothing, and a read returns zero.
     - serious
     - ``fab_rst_n`` resets the AHB-Lite slave directly.
     - ``fab_reset``
   * - R5
     - Settings crossed as toggles return to their default after ``dec_rst_n`` alone when an even number of writes
       was made, so ``llr_ready`` stays low while AHB-Lite reads the engines as enabled.
     - serious
     - Held words with a qualifier that falls before a word changes, copied on the ``dec_clk`` side whenever the
       qualifier shows them stable.
     - ``settings``, ``dec_reset_load``, ``dec_reset_decode``, ``dec_reset_unload``, ``fab_reset``
   * - R6
     - After an odd number of events, ``dec_rst_n`` clears an event toggle and the ``fab_clk`` detector counts a
       codeword that never came, and raises ``irq``. The toggles were then left without a reset, and four-state
       simulation read CW_COUNT, FAIL_COUNT and IRQ_STATUS as unknown.

       The pulse crossing that replaced the toggles was worked through the interface specification (reset
       tables, Events near ``fab_rst_n``, Unknown start) and the plan's clocks and resets, with
       ``event_crossing`` read only to check agreement, which holds. No reset alone makes or doubles an event,
       and in zero-delay simulation an event counts exactly when its ``stat_done`` edge comes after F1 - 1.
       Four points are open, all minor. Two events of one engine closer than seven ``dec_clk`` cycles merge,
       a limit that the plan states but the engine's port table does not. The done and fail pulses have
       separate synchronizers, so near F1 - 1 a metastable sample can count a fail without its done (FAIL_COUNT
       above CW_COUNT), against "a fail event is counted with it". The plan's 18 cycles from R0 to the first
       ``stat_done`` are 17 edges in simulation (R0 to the edge that samples it), where 9 would do after a
       one-cycle reset. The 8 ns condition of Unknown start cannot show in RTL, whose engines give a known
       ``stat_done`` within 3 ns of power-up without any reset, and nothing says what stays unknown when
       ``fab_rst_n`` ends before ``dec_rst_n`` starts.
     - serious
     - Each event crosses as a registered pulse of four ``dec_clk`` cycles without a reset, and the detectors
       follow the synchronized level during ``fab_rst_n`` and count from F1 + 2. The pulse outlasts a
       ``fab_clk`` period by 1.5 ns, far more than the clocks' 30 ps and 75 ps of uncertainty and the jitter of
       four cycles, but the interface does not give the clock ratio that this needs (a ``fab_clk`` period
       shorter than four ``dec_clk`` periods less that margin). Open: the spacing limit in the engine's port
       table with an assertion at the crossing's input, the clock ratio, the fail-with-done rule near F1 - 1,
       the cycle count and the reset order for a known start. The constraints' comment on the event
       synchronizers describes the four-cycle pulse.
     - ``events_tb`` (reads and IRQ_STATUS writes meeting events of one to three engines), ``regs_tb`` (eight
       engines at once, each reset alone), ``reset_known_tb`` and ``scripts/xcheck.py`` (one power-up order
       each, then each reset alone), ``cap`` (two engines in one cycle), ``dec_reset_load``,
       ``dec_reset_decode``, ``dec_reset_unload`` and ``fab_reset``, all passing. ``regs_tb`` failed four counts
       on this RTL while it sent events of one engine 2 to 4 cycles apart, and passes with them 7 apart. No test
       puts a ``stat_done`` between E0 and E3 or near F1 - 1. CI runs the unit benches in tests/top
       (``tests/top/run.sh``). Open.
   * - R7
     - Each variable-to-check vector is used twice, so without storage a symbol costs three reads and one write
       a layer, 12 accesses in 8 cycles.
     - moderate
     - A short buffer keeps the second copy for the write-back, and the bank map spreads the four block columns
       of each slot.
     - ``workload`` (iteration and stall cycles, the goal on iteration cycles)
   * - R8
     - A posterior [5, 0] minus an old message [10, 0] is [-5, 0], which clamps to [0, 0] or wraps to [251, 0]
       where Min-Max needs [0, 5].
     - moderate
     - A 9-bit signed difference, minus its minimum, then saturation to 8 bits.
     - ``tests/test_model.py`` (the finding's example, and the r8 vectors, whose traces change when the difference
       is clamped); ``converge``, ``cap`` and ``workload`` on the r8 vectors
   * - R9
     - The end messages B2 and F35 appear in the last step together with the last two merges, 16 entries a cycle
       for a sorter sized at 8, and B2 is overwritten 8 cycles later.
     - moderate
     - Both are held in registers and sorted where the merges leave the sorter room.
     - ``converge`` and ``workload`` (every beat against the model), an assertion on the sorter's rate
   * - R10
     - The kit's register-file model has single-port pins while its LEF and Liberty are 1R1W, and the kit's SRAM
       model ORs each write into the old word.
     - moderate
     - The project's own behavioural models with the Liberty pin names, overwrite on write and a registered read.
     - signoff ``macros``, every testbench run
   * - R11
     - Two setting writes 2.5 ns apart change the held word inside the ``dec_clk`` capture window, giving a mixed
       value such as 0x18 from 0x10 and 0x08.
     - moderate
     - A setting write is held with wait states until the previous one has crossed.
     - ``registers``
   * - R12
     - After ``dec_rst_n`` in mid-load the dispatcher took the rest of codeword A as a new codeword and misframed
       every later one. A missing ``llr_last`` tied up an engine.
     - moderate
     - A codeword ends at ``llr_last``, symbols past the 1,152nd are dropped, a short or long codeword gets a
       framing status, and reset overrides the rule that keeps ``llr_ready`` high.
     - ``dec_reset_load``, ``framing``
   * - R13
     - 250 + 300 ps of insertion derated by 1.092 at aged SS is 601 ps, and the clock port's driver adds about
       25 ps against the 600 ps cap.
     - moderate
     - Superseded by C3, whose budgets leave 150 ps below the cap.
     - flat clock script
   * - R14
     - The plan had ``out_collect`` driving ``out_ready``, which is an input.
     - minor
     - Wording fixed.
     - no test needed
   * - R15
     - At P = 8 three interleaved rows do not divide the 32 rows of a layer.
     - minor
     - None needed. Each layer ends with a pair, about 6,630 array cycles an iteration, and P = 4 is built.
     - recorded for the sizing decision
   * - R16
     - Ordering each layer's block columns by what the previous layer wrote first cannot hold at all three layer
       changes.
     - minor
     - The hint was removed. ``row_ctrl`` holds the new layer as the schedule needs.
     - ``workload`` (stall cycles)
   * - C1
     - A codeword of one symbol with ``llr_last``, right after a ``dec_rst_n`` in mid-load, left ``stat_idle`` of
       the chosen engine still high when the dispatcher chose again, so the same engine got two codewords.
     - serious
     - ``cw_dispatch`` keeps its own busy bit per engine, set on the first symbol sent and cleared only after
       ``out_last`` was taken and ``stat_idle`` is high.
     - ``short_codeword``
   * - C2
     - ``fab_rst_n`` changed the crossing word and its qualifier on the same edge, so the ``dec_clk`` side could
       copy a torn word (a cap going from 16 to its reset value 15 read as 0 or 31). Later, a setting write
       followed within two or three ``fab_clk`` cycles by ``fab_rst_n`` was lost on the ``dec_clk`` side.

       The change that finishes such a write first was worked through Settings crossing, the reset tables and
       Where requests meet, with ``settings_crossing`` and ``stall_counter`` read only to check agreement. A
       write followed by the reset 1 to 4 cycles later now crosses, and one whose data phase ends in the reset
       does not. A simulation of the crossings over a sweep of clock phases, not kept as a test, copies the
       write 9.6 to 10.5 ns after W0 and the reset values about 15 ns after F1. Four points are open, all minor.
       When the reset ends by W3 of such a write, the RTL lets the next setting write end at F1 + 1 or F1 + 2, so
       the reset values never cross alone (that write's word carries them for the fields it does not set),
       against "held with wait states until they have". The setting row of Where requests meet has no end to
       "20 ns or more after it uses the new value", and after a one-cycle reset at W1 the reset values arrive
       19.8 to 20.5 ns after W0. The ``dec_rst_n`` table's "``llr_ready`` ... does by R8" fails while the
       qualifier is low (a write crossing, or ``fab_rst_n`` low or less than five cycles released), and the
       overlap row's "has ended when its qualifier rises" is loose by up to one ``dec_clk`` cycle. Smaller points are
       "low for the three edges after it" beside F1 + 5, no wait count for a setting write in the first cycle
       after release (it ends at F1 + 6), and "about" in the STALL_COUNT latencies (the copy after ``dec_rst_n``
       comes at R15 and two or three ``fab_clk`` edges).
     - serious
     - ``fab_rst_n`` clears only the qualifier, a setting write already crossing is finished first, and the
       reset values are loaded later in the same steps as a write. Open: the specification's wording on the
       points above, or an RTL change that holds the first setting write after a short reset.
     - ``fab_reset`` (a torn cap from 16 to 15, transfers in the first cycle after release, the first codeword
       at 14 offsets after release), ``settings`` (writes across each reset alone, ``dec_rst_n`` ending inside
       ``fab_rst_n``), ``regs_tb`` (back-to-back setting writes, a setting write in the first cycle after
       release), ``fab_reset`` again for a setting write whose data phase ends 1, 2 and 3 ``fab_clk`` edges
       before ``fab_rst_n`` is sampled low, and the crossing's bound in the constraints, all passing. No test
       writes a setting 0 or 4 edges before ``fab_rst_n`` or reaches the overlap row's exception. Open.
   * - C3
     - Skew was not shared between levels. Between two engines almost all of 530 ps of clock path is unshared,
       and at aged SS its OCV spread is 13% of that, 69 ps, which leaves about 31 ps of the 100 ps limit for
       built skew.
     - serious
     - The spread is subtracted first. Trunk 200 ps and engine 250 ps, derated, give 59 ps of spread and 41 ps of
       built skew, split as 16 ps for the trunk and 25 ps for the engine (derived in the design specification).
     - flat clock script (run *engine signoff 2*: engine share 411 ps and skew 159 ps, open; run *cluster
       route 2*: trunk 264.6 to 267.1 ps, open; run *cluster signoff 4*, the routed trunk balanced by the ECO
       stage: 229.3 to 232.7 ps, skew through both levels 196.2 ps, open; run *cluster signoff 6*: 227.3 to
       230.5 ps, skew 195.8 ps, 183.4 ps with the shared path's derate removed as the script now measures it,
       open; run *engine signoff 8*, the engine's own tree: engine share 301.0 ps, skew 100.0 ps at aged SS
       and 76.9 ps at TT, open; run *engine signoff 9*: engine share 295.7 ps, insertion 301.4 ps and skew
       94.7 ps at aged SS, open on the share; run *cluster trunk 1*, a wide rule on the trunk after global
       routing: latest engine pin 249.0 to 220.4 ps before balancing, not taken)
   * - C4
     - Each of the top's register lines folds back on itself to give its group the engines' latency, and routed
       at the least spacing its segments lie side by side: one segment had 26 fF of coupling in 30 fF. The
       placement estimate that tunes the lines sees none, so at FF the groups arrived up to 113 ps apart and
       hold between groups missed by 37 ps (run *cluster signoff 1*).
     - serious
     - Each register line is a chain of BUFx4 buffers laid straight from the register hub to its tap, with
       segments of at most 50 um, so that its latency comes from the buffers and it does not fold (12 to 18
       stages a line). The worst routed segment now has 2.7 fF of coupling in 3.3 fF, and the flow's
       routed hold went from -19.8 to +26.9 ps (run *cluster route 4*). Before that, a hold margin of 30 ps
       after the tree and 45 ps at global route had narrowed the miss from -44.4 ps, and a spacing rule on
       the trunk's nets had stopped global routing with overflow.
     - the top's slack check (run *cluster signoff 3*; run *cluster route 10*, the top on the fourth engine
       layout: hold +17.9 ps at FF in sign-off's timing checks; run *release 2*, the top rebuilt by ``make
       signoff``: hold +18.0 ps, closed; run *closure 1*: +23.4 ps)
   * - C5
     - A one-cycle ``dec_rst_n`` while engine 1's result leaves and engine 2's waits. The collector and the
       dispatcher ran from R2, the edge at which the engines take their reset values, so they registered the
       engines' ``out_valid`` and ``stat_idle`` from before the reset. The collector then started engine 1, which
       held no result, and waited for a last beat that never came, so the next codeword's result stayed inside.
     - serious
     - The top units' reset copies are held one edge longer, so the top and the engines run from R3, and the
       stall count's own extension goes.
     - ``dec_reset_unload`` (nine beat positions of the leaving result, with two-cycle controls, and the reset
       ending inside ``fab_rst_n``, then a full decode), whose one-cycle trials failed before the change
   * - C6
     - A stream of codewords that converge in one iteration left at 2,022 cycles per codeword and at two
       iterations 3,753, against the specification's 1,900 and 3,600, because the unload read one posterior a
       cycle and a result took 1,137 cycles to leave an engine.
     - moderate
     - The five posterior banks are read side by side, each through its own block columns, into a two-half
       buffer per bank. A result now leaves in 249 cycles, and the stream measures 1,911 and 3,642.
     - ``workload`` (limits 2% over the stated rates), the engine bench's ``unload`` run and every regression
       run with ``out_ready`` high (at most 300 cycles), all failing before the change
   * - C7
     - The scan shift check ran only on early placed databases, while clock-gate cloning, hold and repair
       buffers and flavour swaps later changed the chains, and the integration notes' chain table no longer
       matched the netlists.
     - moderate
     - ``make checks``, and so ``make signoff``, runs the check on both levels' final netlists, and the table is
       generated from that run.
     - the project's checks of each ``make signoff``
   * - D1
     - A setting write whose data phase ends just after R0 drops the qualifier before the settings copy runs at
       R3, so ``llr_ready`` rises only after the qualifier returns at W3, past R8, although no write was crossing
       at R0 as the exception then read.
     - moderate
     - The exception covers a qualifier low at any edge from R0 to R4.
     - ``settings`` (setting writes ending from 8 ns before R0 to just past R4, after one-cycle and
       six-cycle resets; ``llr_ready`` rose at R6 to R14, each at least two edges inside its bound)
   * - D2
     - The engine's reset rule, "the second edge that samples its ``dec_rst_n`` low", names no edge for a
       one-cycle reset at the engine's port.
     - moderate
     - The rule gives every edge after the first low one, up to and including the first high one, and the first
       running edge.
     - ``dec_reset_unload``
   * - D3
     - The round-robin text did not say that the engine just served cannot be chosen again at the next choice,
       where with engines 0 and 7 enabled a result of engine 0 would wait for engine 7's next one.
     - moderate
     - The specification states when the choice is made and that the engine just served shows ``out_valid``
       low by then.
     - ``backpressure`` (engines 0 and 7 only, engine 0 finishing 16 cycles before to 16 cycles after engine
       7's last beat; no turn lost)
   * - D4
     - "``llr_ready`` may rise after R2" was one edge looser than the design, the results' spacing read 73 cycles
       where the port gives at least 143, the reset paragraph claimed a reset on every flip-flop although the
       event pulses have none, and the plan's worst iteration figure was stale.
     - minor
     - Each statement corrected.
     - none needed
   * - D5
     - The specification said that a gate is left closed during a reset when its registers have no reset, but
       nine gates of ``cn_unit`` and ``vn_unit`` whose registers have none are forced open, and it did not say
       why the unload buffers need no reset.
     - minor
     - The specification names the ten unload gates as the only ones not forced open, and gives the reason:
       each half is rewritten whole before its beat is loaded.
     - ``tests/engine/regress.sh`` and the engine bench (results and the 249-cycle unload unchanged)

