# orthoclase-nbldpc

A soft-decision nonbinary LDPC decoder cluster for an automotive SSD controller, in ASAP7 at 1.0 GHz. The
controller sends it a 1,152-symbol GF(16) codeword when hard decoding fails, with a 6-bit likelihood for each
of the 16 values of every symbol. Eight identical engines decode by block-layered Min-Max, each a hardened
partition with twelve SRAM macros, and a top level hands codewords to free engines, collects tagged results
and holds the AHB-Lite registers.

**Release 1.0 is commit 1392f7c, which is not signed off.** One `make signoff RELEASE=1` rebuilt both
levels from an empty build folder at that commit and ran every check (run *release 2*). The engine signed off
OPEN, with its mutant draw (25 of 30) and 3 data slew pins at FF open; the top failed, on one output path that
missed setup by 0.013 ps at aged SS, with 8 data slew pins and the levels check open. The run took 6 hours 48
minutes.

**The current RTL, commit 616f5b2, is not signed off.** Its engine clocks the parked entries and the check
node's feed and operand registers through gates on the free clock, with the datapath gate's enable ANDed into
their own, so that no clock gate stands behind another. The flow now puts back, after the global route's
repair rounds, the guides that each clock net had in the route that repair was judged on, lifts the guides of
the clock nets above the leaf cells onto M5 and M6 before the detailed route, and repairs hold with the
kit's hold buffers from the largest to the smallest. On the RTL before it, run *closure 7* rebuilt the
engine from its global route with the first two of these, and an extraction of its detailed route reads skew
82.2 ps, share 272.3 ps and 10.51% of the clock wire above the leaf cells below M5 at aged SS
(runs/closure_7.rst). Run *closure 8*, the engine of the current RTL and flow built from synthesis, reached
its tree stage at 47.94% utilization (runs/closure_8.rst), and its global route after two tries that
stopped on router errors (GRT-0228, then an assertion); its detailed route has not run. No post-route stage,
sign-off, top flow or project check has run on the current RTL, so the table below still gives run *closure 4*.

**Both levels of the RTL of commit 578f1da sign off in run *closure 4*: SIGNOFF PASS for the engine (28 checks
passed) and for the top (29 passed).** No release or hand-off has been built from that run. Commit 578f1da changed the RTL: the unload reads the five posterior banks side by side, so a
result leaves an engine in 249 cycles instead of 1,137 and the streams meet the specification's rates (1,911.2
and 3,642.1 cycles per codeword against about 1,900 and 3,600), and the top units hold `dec_rst_n` one edge
longer, so a one-cycle reset no longer strands a result. Run *closure 2*, a `make signoff` from an empty build
folder at that commit, built both levels to their detailed routes, and run *closure 3* built the top on to GDS.
Run *closure 4* is one `make signoff` in that build folder, in a worktree at commit b9a7a56 that moved to
06b32ae (bench, pending rows and README only) before the engine's sign-off began. It redid the engine from its
post-route repair stage, which now places a repeater every 20 um on nets that end on a port, through the second
post-route stage and the ECO stage, and the top from its post-route repair stage. The engine passed 28 checks:
setup +4.1 ps, hold +5.9 ps, no data slew pin over the limit, and its mutant draw at 27 of 30, since the engine
bench now counts the register files' reads and writes. The top,
signed off at twelve cores in 2 hours 42 minutes, has setup +4.9 ps (`scan_out[80]` at func SS) and hold
+16.0 ps, no data slew pin over the limit, clocks 16 of 16, IR drop 1.14% and 1.39% against 1.5%, DRC, LVS and
routing clean, and its levels check passed on the engine's PASS. The project's own flat timing through both
netlists reads that `scan_out[80]` path 7.5 ps short, and its clock items stay open (listed below).

The top's placement, clock tree and routes in run *closure 4* are those of run *closure 2*, made on that run's
engine views: the stamps of the top's stages after the floorplan summed the floorplan's database, which the new
views left unchanged, and not the views. Commit c64ba6b makes every stage of the top sum them, so a `make
signoff` from an empty folder at HEAD builds the top from its floorplan on the new views; that build has not
run.

**Run *closure 1*, commit f1d231d, built both levels of the RTL before commit 578f1da** (one `make signoff` from
an empty build folder). The engine signed off OPEN with only its mutant draw open, and the top OPEN with only
the levels check open. Flat timing through both netlists met setup (+5.4 ps) and hold (+7.1 ps); the clock skew
through both levels (137.3 ps at aged SS against 100 ps), the trunk and engine shares of insertion, the clock
wire below its layers and the engine's utilization stayed open.

![Top routed](runs/closure_4_top.png)

The routed top of run *closure 4*: the south row of five engines, the north row of three mirrored engines
west of the notch, and the spine between them with the dispatch, collection and register logic.

![Engine routed](runs/closure_4_engine.png)

The routed engine of run *closure 4*: five posterior banks in the north row, five message banks
in the south row, the register files in the central column, and the compute cross between them.

## Targets and results

Figures are at aged SS (0.63 V, 100 C, 4% aging on top of 5% OCV) and rest on the SRAM macros' typical-only
views, so every timing figure is an estimate. The third column comes from run *closure 4* (the RTL of commit
578f1da; the flow, benches and pending rows of commit 06b32ae, with the top's stages to its detailed route kept
from run *closure 2*; the project's checks ran at f3a76a5), the fourth from runs *closure 2* and *closure 3*
(the same RTL, the flow of commit 578f1da), the fifth from the release run, run *release 2* (commit 1392f7c).

| target | limit | run *closure 4* | runs *closure 2* and *closure 3* | run *release 2* |
|---|---|---|---|---|
| engine setup, `dec_clk` 1.0 GHz, routed | WNS >= 0 | +4.1 ps (sign-off, func SS) | +1.3 ps (sign-off) | +6.1 ps |
| engine hold, routed | WNS >= 0 | +5.9 ps (sign-off, FF) | +6.2 ps (sign-off) | +8.2 ps (FF) |
| engine clock insertion and skew, flat | 600 ps and 100 ps | 325.2 ps and 119.3 ps (88.8 ps TT, 78.0 ps FF) | 319.3 ps and 112.1 ps (79.1 ps TT, 67.9 ps FF) | 301.4 ps and 94.7 ps |
| engine share of insertion | 250 ps | 319.5 ps | 313.6 ps | 295.7 ps |
| engine clock slew at TT | 60 ps | 52.5 ps (clocks 10 of 10) | clocks check passes (10 of 10) | 52.9 ps |
| engine data slew | 90 ps | none over (electrical check passes) | 1 pin over at SS: `scan_out[4]` 97.0 ps | 3 pins over at FF, worst 91.1 ps |
| top setup, routed | WNS >= 0 | +4.9 ps (sign-off, func SS, `skid_valid_reg` to `scan_out[80]`) | +28.8 ps (sign-off) | -0.013 ps, one output (`out_last`) |
| top hold, routed | WNS >= 0 | +16.0 ps (sign-off, FF) | +15.2 ps (sign-off) | +18.0 ps (FF) |
| top data slew | 90 ps | none over (electrical check passes) | none over (electrical check passes) | 8 pins over at SS, worst 174.1 ps |
| top clock slew at TT and port skew | 60 ps and 50 ps | 22.8 ps and 14.6 ps (clocks 16 of 16) | clocks check passes (16 of 16) | 20.5 ps and 14.0 ps |
| top flat timing, both netlists | WNS >= 0 | setup -7.5 ps (`skid_valid_reg` to `scan_out[80]`, func SS), hold +5.9 ps (FF) | setup +3.8 ps (in `u_engine0`, func SS), hold +6.2 ps (FF) | setup -15.5 ps (`out_last`), hold +8.2 ps |
| top trunk at the engine pins, aged SS, flat | 200 ps, skew share 16 ps | 229.5 to 232.9 ps, skew share 27.0 ps | 229.5 to 233.2 ps, skew share 27.3 ps | 228.8 to 232.2 ps, 26.5 ps |
| clock insertion and skew through both levels, flat | 600 ps and 100 ps | 549.7 ps and 158.2 ps (CRPR; 117.6 ps TT, 114.8 ps FF) | 544.1 ps and 151.4 ps (CRPR; 108.3 ps TT, 105.4 ps FF) | 525.6 ps and 138.8 ps |
| stream rate, eight engines (workload run) | about 1,900 and 3,600 cycles per codeword at one and two iterations | 1,911.2 and 3,642.1 | 1,911.2 and 3,642.1 | not measured |
| iteration cycles (workload run) | at most 15,000 | 13,892 (cluster bench), 13,863 (engine bench) | 13,869 (cluster bench), 13,857 (engine bench) | 13,869 and 13,862 |
| engine utilization | 45 to 47% | 51.86% | 51.85% | 48.65% |
| SLVT share of placed cells | at most 32% | 11.7% engine, 7.1% top | 11.6% engine, 7.1% top | 12.5% and 6.6% |
| engine cells | plan: 27,000 placed | 58,328 at synthesis, 78,279 placed | 58,340 at synthesis, 78,255 placed | 54,309 and 73,368 |
| clock wire below its layers | at most 5% | 13.55% engine, 9.65% top | 13.68% engine, 9.66% top | 9.44% and 10.43% |
| static IR drop | 2% per rail: 0.5% engine, 1.5% top | engine 0.41%; top 1.14% (VDD) and 1.39% (VSS); both at the engines at most 1.50% (estimate) | engine IR check passes; top 1.14% (VDD) and 1.39% (VSS); both at the engines at most 1.50% (estimate) | 0.36%; 1.12% and 1.36%; 1.42% |
| power, workload at TT | none | 115.6 mW an engine, 933.7 mW the cluster | 115.6 mW an engine, 933.6 mW the cluster | 113.4 mW and 915.8 mW |
| line and branch coverage | at least 90% | engine 98.55% and 98.63%; top 99.00% and 99.06% | engine coverage check passes; top 99.00% and 99.06% | engine 98.50% and 98.59%; top 98.97% and 99.04% |
| mutants caught | 85% of 30, 70% of 20 in control | engine 90% and 95%; top 100% and 95% | engine 83.3% and 95%; top 100% and 95% | engine 83.3% and 90%; top 100% and 95% |
| engine outline | goal on die_area_um2, at most 35,400 um2 | 152.6 x 230.6 um, 35,187 um2 | the same | the same |
| top die | goal on die_area_um2, bounding box at most 425,500 um2 | goals check passes (423,345 um2 reported) | goals check passes (423,350 um2 reported) | the same |
| DRC, LVS, routing | no marker outside the stock rules, clean | pass at both levels | pass at both levels | pass at both levels |
| sign-off, both levels | SIGNOFF PASS | engine PASS; top PASS | engine OPEN (slew, mutants); top FAIL (levels only) | engine OPEN, top FAIL (slack); release runs FAIL |

The engine's scan chains hold 965 or 966 flip-flops and the top's 802, 802, 803 and 264 in runs *closure 2*,
*closure 3* and *closure 4* (the scan shift check on the final netlists); in the earlier runs the engine's held 892 or 893 and
the top's the same (the scan stage's logs). The runs are recorded in
[runs/runs.rst](runs/runs.rst). The design is twice the planned size (the design specification's Size section
gives the counts and their causes).

## What is closed and open

Closed: the specification and the reference model, the full RTL of both levels (frozen, with five changes
since, each for a reason from a report or a failing test), the top-level testbench (twelve runs, all passing
on the RTL, the workload among them measuring the stream rates against the specification's) and the engine's own bench, which is the engine's main bench, the constraints of both modes, the
four-state reset check (every register read and `irq` known after each reset alone and both), coverage, and both levels routed to GDS with no router violation. The interface cases that the
bench could not reach before are tested: two engines finishing in one `dec_clk` cycle (cap run), and an
IRQ_STATUS write and counter reads meeting an event (unit bench). The clock skew script measures what the
specification defines, the worst pair with the shared path's derate removed. On the RTL of commit 578f1da, in run *closure 4*, sign-off passed every
check of both levels: setup and hold in every mode and corner, data and clock slew, port skew, IR drop,
routing, DRC, LVS, equivalence, power, gate-level simulation, crossings, coverage, the mutant draws, the levels
check and the constraint checks. The project's own checks that stay open are listed below. Each bank keeps its own address
and write-data registers beside its macro. The top's final grid is built by the pdn stage (*cluster grid 2*);
the ECO stage swaps only flavours of the same cell.


Open, each with its row in signoff/pending where a check judges it:

- the engine's clock tree and area in run *closure 4*, after the unload's 730 new registers: share 319.5 ps
  and skew 119.3 ps at aged SS against 250 ps and 100 ps, 13.55% of its clock wire below M5 against 5%, and
  utilization 51.86% against the plan's 45 to 47% at the outline that the specification's die area goal fixes
  (run *closure 1*: 296.2 ps, skew 97.0 ps, 9.42% and 48.85%). With the clock guides put back after the global
  route's repair rounds and lifted onto M5 and M6 before the detailed route, an extraction of the engine's
  detailed route reads skew 82.2 ps, share 272.3 ps and 10.51% of that clock wire below M5 (run *closure 7*, on
  the RTL before commit 616f5b2); the flat figures wait for a finished layout. On the current RTL and flow the
  engine's utilization after the tree stage is 47.94%, as in run *closure 1*, against 50.27% in run *closure 6*
  (run *closure 8*, not finished);
- the project's flat timing of the top through both netlists misses setup by 7.5 ps at func SS on the
  `scan_out[80]` path that sign-off reads at +4.9 ps (run *closure 4*); hold passes at +5.9 ps. The two time
  the engines differently (flat netlists against the engine's Liberty views) and reference the port budgets to
  different registers (see the weaknesses below);
- the top's clock: the trunk reaches the engine pins at 229.5 to 232.9 ps flat against its 200 ps share, and
  skew through both levels is 158.2 ps at aged SS, 117.6 ps at TT and 114.8 ps at FF against 100 ps, with
  insertion passing at 549.7 ps (run *closure 4*); the engine trees take 316.7 to 317.0 ps of it against their
  250 ps share. A wide rule on the trunk assigned after global routing took the slowest line of an earlier
  layout from 249.0 to 212.2 ps but put more clock wire below M6 (run *cluster trunk 1*), and assigned before
  it, it stopped the global router (run *cluster grid 2*). 9.65% of the top's clock wire lies below M6 against
  5% (6.73% in run *closure 1*);
- the engine's Liberty views read up to 46.7 ps more setup slack than flat timing on paths into an engine at
  SS and up to 20.7 ps more hold slack (the hand-off of run *release 2*; no hand-off was built from run
  *closure 1*), and sign-off's timing of the top rests on them, so the project's flat timing through both
  netlists stands beside it; the engine's abstract leaves short M5 wires (4 pieces, 0.011 um2) under no
  obstruction, since a notch per pin took the top's pin access away from `dec_clk` (DRT-0073);
- the first-reset flag of the units' assertions is repeated in six engine modules and `out_collect` (eight
  lines each), so that each block of assertions stands whole under `ifndef SYNTHESIS`.

Weaknesses found on the way, not judged by sign-off:

- the engine's mutant check leaves three survivors in its main draw and one in control (27 of 30 and 19 of 20
  in run *closure 4*), and reasoning from the RTL, not a proof, finds none of them
  visible at an engine port or in the macros' access counts: the fourth symbol of a message turned from 0 to 8
  (`gf_perm.sv:43`), which the message expansion never reads; the datapath clock gate held open by its test
  enable (`clk_gate.sv:10`, pin SE of `u_datapath_gate`), since `decode_active` falls only after the drain has
  emptied the datapath; the backward identity one cycle early in slot 35 (`cn_unit.sv:138`), where nothing lands in
  `backward_a` before backward phase 7 reads it; and in control the merge clock open from slot 0
  (`cn_unit.sv:385`), since the merge arrays are plain pipelines read only in merge cycles;
- the top's mutant check (30 of 30, 19 of 20 in run *closure 3*) leaves `third_valid && third_side.feed`
  stuck at 1 in `vn_unit`'s push as the one survivor; the check's equivalence proof was stopped in both top
  runs of run *release 2*, in run *closure 1* and in run *closure 3* (yosys ended by a kill signal), and reasoning from the RTL, not a proof, holds
  that the mutant arises only after a reset cuts a feed in flight, while the datapath clock is gated off;
- the event crossing counts two events of one engine only when they are at least seven `dec_clk` cycles
  apart; the engines' results are at least 143 cycles apart, as the design specification states, but no
  assertion checks it. A result's done and fail events cross on separate synchronizers, so FAIL_COUNT may move
  one `fab_clk` edge after CW_COUNT, and near the release of `fab_rst_n` a metastable sample can count a fail
  without its done (design review R6);
- the cluster bench's twelve runs take 48 s of simulator time by sign-off's measure (run *closure 3*), against
  the 40 s above which it notes that gate-level simulation and the mutant check slow down, most of it in
  `fab_reset`, `cap`, `settings` and the workload's streams;
- the benches' bank-read, store-access and store-clock checks rest on the project's own macro models and the
  bench defines (`COUNT_SRAM_READS`, `COUNT_STORE_ACCESS`, `COUNT_STORE_CLOCKS`). The cluster bench counts reads of all engines together between
  points where every engine is idle, skips results cut by a reset or left just before one (11 framing-error
  results in `dec_reset_unload`), and catches the unload request held high (`row_ctrl.sv:468`) in one run
  only, `backpressure`. Its store-clock check judges clock gating, a power property, and only in the idle
  windows after each wait. The engine bench reads each result's count at its last beat, so reads in the
  unload's last two cycles are not seen. It allows register-file accesses in the two cycles after a reset
  that ends a decode, and does not watch them before the first reset has acted;
- the engine's global route does not converge by itself: its repair rounds left 40 pins over the slew limit
  for the post-route repair stage, which routes every net of the engine again (38 minutes in run *closure 1*);
- the project's flat timing and sign-off reference the top's `dec_clk` port budgets to different registers:
  the SDC's `at_mean_arrival` chooses the register nearest the mean arrival among all sinks of the netlist that
  it is given, so flat timing chose `u_engine0/u_row_ctrl.beat_word[33]_reg` (469.0 ps at aged SS, sharing only
  the root with the top's registers) where sign-off chose `u_collect.u_port_buffer.skid_data[75]_reg` (run
  *closure 1*, from a diagnostic session of the flat script). The two therefore read the top's port paths
  differently; that this made the 15.5 ps on `out_last` in run *release 2* was not measured on that layout;
- the top's DRC on 864 windows ends 162 minutes into its 162-minute sign-off (run *closure 4*), and sets its
  length;
- the top's `scan_out[80]` path, through 23 buffers from `u_collect.u_port_buffer.skid_valid_reg`, signed off
  at +4.9 ps in run *closure 4* against +28.8 ps in run *closure 3*. Traced buffer by buffer, the post-route
  repair's repeater every 20 um put four buffers on its 79 um port net, which had not detoured (run *port
  repair trial 1*). The top's port nets take a repeater every 50 um again, which on run *closure 4*'s route read
  the path at -6.9 ps after the stage against -61.9 ps; no finished top layout or flat check has this change;
- the engine's stamps cover the shared global route script, so any edit to it rebuilds the engine too;
- the engine's global-route repair rounds meet router errors inside the resizer's own route (GRT-0228 in run
  *closure 8*). The stage then routes every net anew, which in run *closure 8* ended its rounds at setup +3.0 ps
  with port and data pins up to 256.9 ps over the slew limit, left to the post-route stages; in run *closure 6*'s
  second try, rounds that routed every net anew left long data routes and setup at -192.8 ps;
- CI takes 24 to 28 minutes against an aim of 20 (27 minutes 19 seconds on the last landing before run *closure
  1*), set by the top mutant check's equivalence proof;
- the unit benches under tests/top and the engine-level bench repeat the register block's instance, clocks,
  AHB master tasks and engine port lists of one another (the `duplicates` tool lists them), since each bench
  is a standalone top.

## RTL freeze

The RTL was frozen at commit aa200b7. Five changes have been made since, each with its reason.

- Commits 7073560 and 7ecbda4, with a reason from a report: the testbench assertions of the engine's units
  (`vn_unit`, `cn_unit`, `c2v_sort`, `bank_port`, `parity_check`, `row_ctrl`) wait for the first reset, as
  `out_collect`'s do, because the top's gate-level bench simulates them around the top's netlist and they fired
  in the first cycle from random flop states (run *cluster signoff 1*). Synthesis leaves them out, and both
  levels' netlists were byte-identical after resynthesis. Each unit's first-reset flag stands in one
  `ifndef SYNTHESIS` block with its assertions, which sign-off's design check requires.
- Commit 11213ea, with a failing test: the first codeword after a `fab_rst_n` release could pair the previous
  CTRL enables (which chose the engine) with the reset ITER_CAP at one `dec_clk` offset of its first symbol,
  because `cw_dispatch` chose the engine from the settings a cycle before the first symbol and sampled the cap
  at the first symbol's edge. The cap now comes from the choosing cycle, and the dispatch unit bench, which
  fails on the previous RTL, checks it.
- Commit 9d25fd5, with a failing test: the four-state checks (`reset_known_tb`, `scripts/xcheck.py`) read
  CW_COUNT, FAIL_COUNT and IRQ_STATUS unknown after both resets, so `irq` went unknown as soon as IRQ_ENABLE was
  set. The event crossing now sends each done and fail event as a registered pulse of four `dec_clk` cycles,
  which needs no reset, and the settings crossing lets a write that has ended cross even when `fab_rst_n` comes
  one to three `fab_clk` cycles later (the interface specification had disagreed with itself there). The
  change was worked through from the changed specification, with the RTL read only to check agreement, and
  design review rows R6 and C2 record the result with four minor points open.

- Commit 578f1da, with failing tests: after a one-cycle `dec_rst_n` with two results in flight, the collector
  and the dispatcher ran one edge before the engines took their reset and registered the engines' outputs from
  before it, so a later result stayed inside (the one-cycle trials of `dec_reset_unload` failed). The top
  units' reset copies are now held through R2, so the top and the engines run from R3. In the same commit the
  unload reads the five posterior banks side by side, since one posterior read a cycle made a result take
  1,137 cycles to leave and the stream missed the specification's rates (the workload's rate limits and the
  engine benches' unload bound failed, at 2,022 and 3,753 cycles per codeword and 1,137 cycles). A result now
  leaves in 249 cycles and the streams measure 1,911.2 and 3,642.1. Design review rows C5, C6 and D1 to D4
  record the change and its review.

- Commit cd7526b, with a reason from a report: the layout check of run *closure 4* read the engine's
  utilization at 51.86%, three points over run *closure 1*, after the unload's buffers came in. Each half of a
  bank's unload buffer now shifts on a clock gate of its own from `dec_clk`, open only when a decision arrives
  for it, so the 640 registers need no load enable (58,026 cells at synthesis against 58,340) and are
  unclocked outside an unload. Placement's repair added as much area back, so the placed area did not fall (run
  *closure 5*). The engine regression and the engine bench give the same results and the same 249-cycle
  unload. Design review row D5 records its review.

From here an RTL change needs a reason from a report, a review finding or a failing test.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off.
It also uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform
files of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and Python 3 with NumPy and pytest.

## Test command

    make ci

This runs three parts side by side: the top's `signoff run --only lock,design,bench,coverage,mutants`, which
sets the time; the model tests, the four-state reset checks of both levels, the engine testbench's regression
(tests/engine/regress.sh), the top's unit benches (tests/top/run.sh) and `signoff run --only lock,design,bench`
on the engine; and the engine's flow through global placement with its constraint and layout checks, then
`signoff run --early` on the placed engine and on the top's synthesized netlist. `.ci/run` installs what it
needs and runs it. The last CI run on this machine before the change to three parts took 24 minutes 42
seconds, against an aim of 20. Most of it is the mutant check's equivalence proof of the flattened top, which
runs on one core for about 17 minutes in about 30 GB before any mutant is simulated; neither the bench nor
the configuration can shorten it, and on a machine with less free memory the proof is stopped and the check
goes on without it.

## Building

`build/` is a link to a folder outside the checkout. The flow runs one stage per script with a checkpoint
after each, and a stage is redone when the content of its inputs changes:

    make synth floorplan pdn scan global place report cts global_route route eco_slew eco_slew_fix eco final gds DESIGN=ldpc_engine
    make abstract DESIGN=ldpc_engine
    make gds DESIGN=ldpc_cluster
    make signoff
    make handoff HANDOFF_RUN=NAME

The engine's clock tree is built by its own script (`flow/clock_ldpc_engine.tcl`): each RTL clock gate is
copied beside every group of up to 16 registers within 25 um, memories get copies of their own on `ICGx8DC`,
every gate of the RTL takes the free clock (none stands behind another), and levels of SLVT buffers join the copies to a
root of at most four taps beside the engine's centre, each tap a quarter of the way in from its group's
centroid toward the root. The top's trunk is built by
`flow/clock_ldpc_cluster.tcl` and its register trees by the tree builder. Hold is repaired with hold buffers from the
largest to the smallest (`HB4xp67`, `HB2xp67`, `HB1xp67`). Global route repairs slew, load and
setup in up to three rounds after its routes are redone, and then gives every clock net whose pins have not
moved the guides of the route that repair was judged on. At both levels a post-route repair stage
(`flow/eco_slew.tcl`) then buffers the nets within 15 ps of the data slew limit (with a repeater every 20 um on
a net that ends on an engine port, every 50 um on others; a clock net's driver first steps up one size) and the paths
under 5 ps of hold against the extracted routed layout, and routes every net again on its guides (release 1.0 ran it in the engine only, with a 5 ps margin).
A second stage (`flow/eco_slew_fix.tcl`) reads that route's extraction, buffers the data nets still within 5 ps
of the slew limit, repairs hold under 5 ps, and routes only the nets that changed. The ECO stage swaps cells to other flavours of the same cell against the
extracted routed database, faster for setup (with a margin of 10 ps in the engine and 25 ps at the top) and for the drivers of pins and ports over the slew limit and
slower on the data paths of hold misses, and changes no wire; at the top it first balances the `dec_clk`
trunk's lines the same way.
The final netlist comes from it. `make signoff` rebuilds both levels to GDS at a pinned eight threads, runs
`signoff` on the engine beside the top's flow and then on the top, each with `--record`, and ends with the
project's own checks (`make checks`): the layout check of each level, the share of clock wire below its
layers, a scan shift through every chain of both final netlists (`scripts/scan_shift.py`, which also writes
the chain table for the integration notes, `make scan-table SCAN_RUN=NAME`), flat timing with clock insertion
and skew through the hierarchy (skew with the shared path's derate removed), and the estimate of the top's IR drop at the engines from sign-off's own solver files
(`scripts/ir_blocks.py`). `make signoff RELEASE=1` adds signoff's release run of each level. `make handoff`
collects the views for chip integration (doc/integration.rst) and checks the engine's views against its routed
layout.

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| macros/ | behavioural models of the SRAM and register-file macros, and of the clock-gating cell |
| model/ | Python reference model, code tables and vector generator |
| tb/ | top-level testbench |
| tests/ | model tests, unit benches, engine benches, generated vectors (tests/cases/) |
| constraints/ | grade settings and SDC of both levels |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the hand-off script |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | specification, interface, integration notes and design review |
| runs/ | run table, run records and layout pictures |
