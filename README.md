# orthoclase-nbldpc

A soft-decision nonbinary LDPC decoder cluster for an automotive SSD controller, in ASAP7 at 1.0 GHz. The
controller sends it a 1,152-symbol GF(16) codeword when hard decoding fails, with a 6-bit likelihood for each
of the 16 values of every symbol. Eight identical engines decode by block-layered Min-Max, each a hardened
partition with twelve SRAM macros, and a top level hands codewords to free engines, collects tagged results
and holds the AHB-Lite registers.

**Release 1.0 is commit 1392f7c. The design is not signed off.** One `make signoff RELEASE=1` rebuilt both
levels from an empty build folder at that commit and ran every check (run *release 2*). The engine signs off
OPEN: 26 checks passed and none failed, with its mutant draw (25 of 30) and 3 data slew pins at FF (over by at
most 1.1 ps) open on their pending rows; its release run fails on those two. The top fails: 26 checks passed,
one output path misses setup by 0.013 ps at aged SS, 8 data slew pins are over the limit at SS (the worst
174.1 ps), and the levels check waits on the engine; its release run fails on those three (27 passed). The
run took 6 hours 48 minutes.

Two chain changes came after the release run and have not yet been built by `make signoff`: the post-route
repair stage in the top's chain, with the ECO stage's slew swaps reaching the drivers of ports, and a wider
selection margin in that stage. In trials on the earlier layouts they left no data slew pin over the limit at
either level (runs *cluster eco 2* and *engine eco 4*).

![Top routed](runs/release_2_top.png)

The routed top of run *release 2*: the south row of five engines, the north row of three mirrored engines
west of the notch, and the spine between them with the dispatch, collection and register logic.

![Engine routed](runs/release_2_engine.png)

The routed engine of run *release 2*: five posterior banks in the north row, five message banks in the south
row, the register files in the central column, and the compute cross between them.

## Targets and results

Figures are at aged SS (0.63 V, 100 C, 4% aging on top of 5% OCV) and rest on the SRAM macros' typical-only
views, so every timing figure is an estimate. Every figure comes from run *release 2* (commit 1392f7c) unless
its row names another run. The engine's layout in that run is byte-identical to that of run *engine
signoff 9*, and its figures are the same.

| target | limit | measured | run |
|---|---|---|---|
| engine setup, `dec_clk` 1.0 GHz, routed | WNS >= 0 | +6.1 ps | release 2 |
| engine hold, routed | WNS >= 0 | +8.2 ps (FF) | release 2 |
| engine clock insertion and skew, flat | 600 ps and 100 ps | 301.4 ps and 94.7 ps (skew with CRPR; 71.2 ps TT, 61.7 ps FF) | release 2 |
| engine share of insertion | 250 ps | 295.7 ps | release 2 |
| engine clock slew at TT | 60 ps | 52.9 ps | release 2 |
| engine data slew | 90 ps | 3 pins over at FF, worst 91.1 ps; none at SS or TT | release 2 |
| top setup, routed | WNS >= 0 | -0.013 ps, one output (`out_last`) | release 2 |
| top hold, routed | WNS >= 0 | +18.0 ps (FF) | release 2 |
| top data slew | 90 ps | 8 pins over at SS, worst 174.1 ps | release 2 |
| top clock slew at TT and port skew | 60 ps and 50 ps | 20.5 ps and 14.0 ps | release 2 |
| top flat timing, both netlists | WNS >= 0 | setup -15.5 ps (`out_last`, func SS), hold +8.2 ps (FF) | release 2 |
| top trunk at the engine pins, aged SS, flat | 200 ps, skew share 16 ps | 228.8 to 232.2 ps, skew share 26.5 ps | release 2 |
| clock insertion and skew through both levels, flat | 600 ps and 100 ps | 525.6 ps and 138.8 ps (CRPR; 103.0 ps TT, 98.5 ps FF) | release 2 |
| iteration cycles (workload run) | at most 15,000 | 13,869 (cluster bench), 13,862 (engine bench) | release 2 |
| engine utilization | 45 to 47% | 48.65% at the outline of RTL freeze | release 2 |
| SLVT share of placed cells | at most 32% | 12.5% engine, 6.6% top | release 2 |
| scan chains | about 1,000 flip-flops | 892 or 893 (engine), 802 or 803 and 264 (top) | release 2 |
| engine cells | plan: 27,000 placed | 54,309 at synthesis, 73,368 placed | release 2 |
| clock wire below its layers | at most 5% | 9.44% engine, 10.43% top | release 2 |
| static IR drop | 2% per rail: 0.5% engine, 1.5% top | 0.36% engine; top 1.12% (VDD) and 1.36% (VSS); both at the engines at most 1.42% (estimate) | release 2 |
| power, workload at TT | none | 113.4 mW an engine, 915.8 mW the cluster | release 2 |
| line and branch coverage | at least 90% | engine 98.50% and 98.59%; top 98.97% and 99.04% | release 2 |
| mutants caught | 85% of 30, 70% of 20 in control | engine 83.3% and 90%; top 100% and 95% | release 2 |
| engine outline | goal on die_area_um2, at most 35,400 um2 | 152.6 x 230.6 um, 35,187 um2 | release 2 |
| top die | goal on die_area_um2, bounding box at most 425,500 um2 | 345,514 um2 (bounding box 423,345 um2) | release 2 |
| DRC, LVS, routing | no marker outside the stock rules, clean | pass at both levels | release 2 |
| sign-off, both levels | SIGNOFF PASS | engine OPEN, its release run FAIL; top FAIL (slack), open electrical and levels, its release run FAIL | release 2 |

The runs are recorded in
[runs/runs.rst](runs/runs.rst). The design is twice the planned size (the design specification's Size section
gives the counts and their causes).

## What is closed and open

Closed: the specification and the reference model, the full RTL of both levels (frozen, with three changes
since, each for a reason from a report or a failing test), the top-level testbench (twelve runs, all passing
on the RTL) and the engine's own bench, which is the engine's main bench, the constraints of both modes, the
four-state reset check (every register read and `irq` known after each reset alone and both) and the scan
shift check, coverage, and both levels routed to GDS with no router violation. The interface cases that the
bench could not reach before are tested: two engines finishing in one `dec_clk` cycle (cap run), and an
IRQ_STATUS write and counter reads meeting an event (unit bench). The clock skew script measures what the
specification defines, the worst pair with the shared path's derate removed. In run *release 2* every check of
the engine passed but the mutant draw and data slew at FF, and every check of the top passed but slack (one
output by 13 fs), data slew and levels: hold in every mode and corner, clock slew and port skew, IR drop,
routing, DRC, LVS, equivalence, power, gate-level simulation, crossings, coverage, the mutant draw and the
constraint checks. The engine's flat insertion and skew meet their limits. Each bank keeps its own address
and write-data registers beside its macro. The top's final grid is built by the pdn stage (*cluster grid 2*);
the ECO stage swaps only flavours of the same cell.

Open, and listed in signoff/pending where the sign-off command judges it:

- the engine: 3 data slew pins at FF, over the 90 ps limit by 0.9 to 1.1 ps, all on one 26-sink net that the
  post-route repair stage left alone and the full route after it made longer (the wider margin after the
  release closed them in run *engine eco 4*); its mutant draw (25 of 30 against 85%; reasoning from the RTL
  and a side-by-side comparison over 74 seeded runs, not a proof, find none of the five survivors visible at
  an engine port);
- the engine's clock tree: share 295.7 ps against the plan's 250 ps at aged SS; 9.44% of its clock wire below
  M5 against 5%; utilization 48.65% against the plan's 45 to 47%, at the outline that the specification's die
  area goal fixes;
- the top's setup: `out_valid_reg` to `out_last` misses its 500 ps output budget by 0.013 ps at func SS in
  sign-off and by 15.5 ps in the project's flat timing, through a hold buffer and three wire repeaters, where
  the flow's own timing read +5.2 ps for the worst path and left it alone; the cause of the 15.5 ps between
  the two readings of a path inside the top has not been found;
- the top's data slew: 8 pins at SS, the worst the inputs of repeaters at the ends of long nets that the
  router laid on M2, and `scan_out` ports with distant LVT drivers; the top's chain has no post-route repair in
  the release (run *cluster eco 2* shows the stage and the port swaps closing it on the earlier layout);
- the top's clock: the trunk reaches the engine pins at 228.8 to 232.2 ps flat against its 200 ps share, and
  skew through both levels is 138.8 ps at aged SS and 103.0 ps at TT against 100 ps, with insertion passing at
  525.6 ps; the engine trees take 293.1 to 293.4 ps of it against their 250 ps share. A wide rule on the trunk
  assigned after global routing took the slowest line of an earlier layout from 249.0 to 212.2 ps but put more
  clock wire below M6 (run *cluster trunk 1*), and assigned before it, it stopped the global router (run
  *cluster grid 2*). 10.43% of the top's clock wire lies below M6;
- the engine's Liberty views read up to 46.7 ps more setup slack than flat timing on paths into an engine at
  SS and up to 20.7 ps more hold slack (the hand-off of run *release 2*), and sign-off's timing of the top rests
  on them, so the project's flat timing through both netlists stands beside it; the engine's abstract leaves
  short M5 wires (4 pieces, 0.011 um2) under no obstruction, since a notch per pin took the top's pin access away from `dec_clk` (DRT-0073);
- the first-reset flag of the units' assertions is repeated in six engine modules and `out_collect` (eight
  lines each), so that each block of assertions stands whole under `ifndef SYNTHESIS`.

Weaknesses found on the way, not judged by sign-off:

- the top's mutant check (30 of 30, 19 of 20) leaves `third_valid && third_side.feed` stuck at 1 in
  `vn_unit`'s push as the one survivor; the check's equivalence proof was stopped by its memory guard in both
  top runs of run *release 2*, and reasoning from the RTL, not a proof, holds that the mutant arises only after
  a reset cuts a feed in flight, while the datapath clock is gated off;
- the event crossing counts two events of one engine only when they are at least seven `dec_clk` cycles
  apart; the engines' results are at least 73 cycles apart, but the engine's port table does not state it and
  no assertion checks it. Near the release of `fab_rst_n` a metastable sample can count a fail without its
  done, and the interface does not state the clock ratio that the pulse crossing needs (design review R6);
- the engine's global route does not converge by itself: its repair rounds left 40 pins over the slew limit
  for the post-route repair stage, which routes every net of the engine again (about 30 minutes);
- the top's DRC on 864 windows ends 104 minutes into its 105-minute sign-off, and sets its length;
- the engine's stamps cover the shared global route script, so any edit to it rebuilds the engine too;
- CI takes about 24 minutes against an aim of 20, set by the top mutant check's equivalence proof;
- the unit benches under tests/top and the engine-level bench repeat the register block's instance, clocks,
  AHB master tasks and engine port lists of one another (the `duplicates` tool lists them), since each bench
  is a standalone top.

## RTL freeze

The RTL was frozen at commit aa200b7. Three changes have been made since, each with its reason.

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

    make synth floorplan pdn scan global place report cts global_route route eco_slew eco final gds DESIGN=ldpc_engine
    make abstract DESIGN=ldpc_engine
    make gds DESIGN=ldpc_cluster
    make signoff
    make handoff HANDOFF_RUN=NAME

The engine's clock tree is built by its own script (`flow/clock_ldpc_engine.tcl`): each RTL clock gate is
copied beside every group of up to 16 registers, memories and gates behind gates get copies of their own, and
levels of SLVT buffers join the copies to a root beside the engine's centre. The top's trunk is built by
`flow/clock_ldpc_cluster.tcl` and its register trees by the tree builder. Global route repairs slew, load and
setup in up to three rounds after its routes are redone. At both levels a post-route repair stage
(`flow/eco_slew.tcl`) then buffers the nets within 15 ps of the data slew limit and the paths under 5 ps of
hold against the extracted routed layout, and routes every net again on its guides (release 1.0 ran it in the
engine only, with a 5 ps margin). The ECO stage swaps cells to other flavours of the same cell against the
extracted routed database, faster for setup and for the drivers of pins and ports over the slew limit and
slower on the data paths of hold misses, and changes no wire; at the top it first balances the `dec_clk`
trunk's lines the same way.
The final netlist comes from it. `make signoff` rebuilds both levels to GDS at a pinned eight threads, runs
`signoff` on the engine beside the top's flow and then on the top, each with `--record`, and ends with the
project's own checks (`make checks`): the layout check of each level, the share of clock wire below its
layers, flat timing with clock insertion and skew through the hierarchy (skew with the shared path's derate
removed), and the estimate of the top's IR drop at the engines from sign-off's own solver files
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
