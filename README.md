# orthoclase-nbldpc

A soft-decision nonbinary LDPC decoder cluster for an automotive SSD controller, in ASAP7 at 1.0 GHz. The
controller sends it a 1,152-symbol GF(16) codeword when hard decoding fails, with a 6-bit likelihood for each
of the 16 values of every symbol. Eight identical engines decode by block-layered Min-Max, each a hardened
partition with twelve SRAM macros, and a top level hands codewords to free engines, collects tagged results
and holds the AHB-Lite registers. The design is **not signed off**. Both levels are routed to GDS and every
`signoff` check has run on each. The engine (run *engine signoff 5*, rebuilt from an empty build folder on a
new machine and equal to runs *engine signoff 3* and *4* in every figure, SIGNOFF OPEN with 26 checks passed)
meets timing and IR drop and misses on clock slew, data slew and its mutant draw, each listed as pending. The
top, rebuilt with a fix to the dispatch's settings sampling (run *cluster route 8*), passed 26 checks and
failed none in its main sign-off run, and passed the mutant check in a run of its own (*cluster signoff 6*):
setup +7.9 ps and hold +35.8 ps in every mode and corner, the clock checks with port skew, IR drop (1.05% on
VDD and 1.28% on VSS against 1.5%), DRC (on 864 of 4,316 windows), LVS, routing, power, gate-level simulation
and the constraint checks. Its verdict was SIGNOFF PARTIAL, since the mutants ran apart: data slew (3 pins)
and the levels check (the engine's own open items) are open on their pending rows. Flat timing through both
levels meets setup and hold in every session (setup +5.2 ps at SS, inside an engine). Open besides: the clock
trees' insertion, skew and layer share, and the engine's items above. A slew repair stage by buffers clears
every slew miss of the engine before routing (run *engine eco 2*), but its detailed route does not yet run.

![Engine routed](runs/engine_route_2.png)

The routed engine (run *engine route 2*): five posterior banks in the north row, five message banks in the
south row, the register files in the central column, and the compute cross between them.

![Top routed](runs/cluster_route_8.png)

The routed top (run *cluster route 8*): the south row of five engines, the north row of three mirrored
engines west of the notch, and the spine between them with the dispatch, collection and register logic.

## Targets and results

Figures are at aged SS (0.63 V, 100 C, 4% aging on top of 5% OCV) and rest on the SRAM macros'
typical-only views, so every timing figure is an estimate. The engine's figures come from run *engine
signoff 5* (layout of run *engine route 2*, which the committed flow rebuilds unchanged from an empty build
folder), the top's from run *cluster route 8* and the runs of *cluster signoff 6* (RTL and bench of commit
0bff41f), and the bench figure from the workload run.

| target | limit | measured | run |
|---|---|---|---|
| engine setup, `dec_clk` 1.0 GHz, routed | WNS >= 0 | +5.2 ps | engine signoff 5 |
| engine hold, routed | WNS >= 0 | +9.1 ps (FF) | engine signoff 5 |
| top setup, routed | WNS >= 0 | +7.9 ps (SS) | cluster signoff 6 |
| top hold, routed | WNS >= 0 | +35.8 ps (FF) | cluster signoff 6 |
| top flat timing, both netlists | WNS >= 0 | setup +5.2 ps (SS, inside an engine), hold +11.2 ps (FF) | cluster signoff 6 |
| top trunk at the engine pins, aged SS, flat | 200 ps, pins within 16 ps | 227.3 to 230.5 ps | cluster signoff 6 |
| clock insertion and skew, flat | 600 ps and 100 ps; engine share 250 ps | top 639.0 ps, 195.8 ps; engine alone 416.8 ps, 159.3 ps; share 408.5 ps | cluster signoff 6 |
| iteration cycles (workload run) | at most 15,000 | 13,869 | bench, +test=workload |
| engine utilization | 45 to 47% | 45.69% | engine route 2 |
| SLVT share of placed cells | at most 32% | 12.4% engine, 6.5% top | engine route 2, cluster route 8 |
| scan chains | about 1,000 flip-flops | 786 or 787 (engine), 784 and 243 (top) | engine route 2, cluster route 3 |
| engine cells | plan: 27,000 placed | 52,833 at synthesis, 70,172 placed with taps | engine signoff 5 |
| clock wire below its layers | at most 5% | 13.09% engine, 13.81% top | engine route 2, cluster route 8 |
| static IR drop | 2% per rail: 0.5% engine, 1.5% top | 0.30% engine; top 1.05% (VDD) and 1.28% (VSS) | engine signoff 5, cluster signoff 6 |
| line and branch coverage | at least 90% | 98.5% and 98.6% | engine signoff 5 |
| mutants caught | 85% of 30, 70% of 20 in control | engine 83.3% and 90% with its own bench (80% and 85% without); top 93.3% and 95% | engine signoff 6 and 5, cluster signoff 6 |
| engine outline | 46% utilization | 152.6 x 230.6 um, 35,187 um2 | engine route 2 |
| die | goal on die_area_um2 | 345,514 um2 (bounding box 423,345 um2) | cluster route 2 to 8 |
| DRC | no marker outside the stock rules | engine pass (its draw), top pass (864 of 4,316 windows) | engine signoff 5, cluster signoff 6 |
| sign-off, both levels | SIGNOFF PASS | engine OPEN (26 passed, every miss pending); top PARTIAL in the main run (26 passed, none failed; slew and levels open), mutants pass in their own run | engine signoff 5, cluster signoff 6 |

The runs are recorded in [runs/runs.rst](runs/runs.rst). The design is twice the planned size (the design
specification's Size section gives the counts and their causes).

## What is closed and open

Closed: the specification and the reference model, the full RTL of both levels (frozen, with two changes
since for reasons from a report and a failing test), the top-level testbench (twelve runs, all passing on the
RTL) and the engine-level bench, the constraints of both modes, the four-state reset check and the scan shift
check, coverage (98.5% of lines and branches, part of CI), and both levels routed to GDS with no router
violation. In the engine's fifth full sign-off run, timing in every mode and corner, IR drop, routing, DRC (on
the windows that the run draws), LVS, equivalence, power, gate-level simulation, crossings and the constraint
checks passed, and the project's flat timing of the engine met setup and hold in every session. In the top's
runs of *cluster signoff 6*, every check passed but electrical and levels: setup and hold in every mode and
corner, the clock checks with port skew (17.0 ps against 50 ps), IR drop, power, DRC (on 864 of 4,316
windows), LVS, routing, parasitics, gate-level simulation (24 of 24), crossings, bench, coverage, mutants,
equivalence, the power grid, placement, macros, corners, goals and the constraint checks, and the record
wrote the top's figures. Flat timing of the top meets setup and hold in every session. The top's layout
check passed 66 of 66 items. Design review C4 (hold between the top's register groups) is settled.

Open, and listed in signoff/pending where the sign-off command judges it:

- the engine: clock slew (76 ps at TT against 60 ps on 15 pins), data slew (75 pins at SS, the worst the
  scan outputs that stitching added after the ports were buffered), and its own mutant draw (25 of 30 against
  85% with the engine-level bench, 24 with the cluster's bench alone; reasoning from the RTL, not a proof,
  finds none of the five survivors visible at an engine port, and the sign-off's proof decides none of them);
- the engine's clock tree: skew 159 ps flat against 100 ps, its share of insertion 411 ps against 250 ps,
  and 13.1% of its clock wire below M5 against 5%;
- the top's clock: the routed trunk reaches the engine pins within 3.2 ps of each other, at 227.3 to
  230.5 ps flat at aged SS against its 200 ps share, and insertion through both levels is 639.0 ps against
  600 ps with 195.8 ps of skew; 13.81% of the top's clock wire above the leaf buffers lies below M6 against
  5% (9.73% on the layout before the dispatch fix);
- the top's data slew: 3 pins over 90 ps at every corner, two on its scan path (the input chain of
  `scan_in[82]` at 129 ps, the port `scan_out[81]` at 121 ps) and one on the buffer tree of `llr_last`
  (105 ps), all driven by SLVT cells; the fix needs buffers and a new route, as the slew repair stage of run
  *engine eco 2* makes them;
- three interface cases that the testbench does not reach from the ports;
- the four-state reset check shows CW_COUNT, FAIL_COUNT and IRQ_STATUS unknown in four-state simulation,
  because the event toggles have no reset by design; `irq` is known while IRQ_ENABLE is clear;
- synthesis merges the five bank wrappers' identical address and write-data registers into one copy, so
  those macro inputs share a register instead of each having its own beside the macro;
- the first-reset flag of the units' assertions is repeated in six engine modules and `out_collect` (eight
  lines each), so that each block of assertions stands whole under `ifndef SYNTHESIS`.

Weaknesses found on the way, not judged by sign-off:

- the top's mutant check passes (28 of 30, 19 of 20, run *cluster signoff 6*) with three survivors that no
  test catches: a fail event's synchronizer output inverted (`sync_2ff`, `u_events.g_sync[4].u_fail_sync`),
  the settings crossing's load condition inverted (`settings_crossing`, line 55), and `third_valid &&
  third_side.feed` stuck at 1 in `vn_unit`'s push. Reasoning from the RTL, not a proof, finds none of them
  visible at a port after reset. The event crossing's level register follows the inverted output on every
  edge, so the XOR that makes the event is unchanged. The held word differs only from one `fab_clk` edge
  after `stable` falls until the LOAD edge, and the `dec_clk` side copies only while `stable` was high two
  `dec_clk` edges before, which holds because two `dec_clk` periods are shorter than one `fab_clk` period.
  The push condition arises only after a reset cuts a feed in flight, while the datapath clock is gated off.
  The sign-off's own equivalence proof was stopped by the machine's memory (Yosys killed near 30 GB);
- a setting write followed within two or three `fab_clk` cycles by `fab_rst_n` can be lost on the `dec_clk`
  side: in a probe of the bench, a codeword taken during that reset, more than 20 ns after the write, ran
  with the previous cap. The interface specification says that the `dec_clk` side keeps its last copy during
  a `fab_clk` reset and that a write applies within 20 ns, and the two disagree in this window, which the
  bench does not exercise;
- the grid stage rebuilds the top's grid on the routed database, and repeats the pdn stage's grid commands
  for the layers it keeps; the layout was placed and routed with the sparser grid, and the 63 signal nets
  under the new rails were routed again. Clean builds of the committed stage (runs *cluster route 7* and
  *8*) passed sign-off's grid, IR, LVS and DRC checks; the grid belongs in the pdn stage, which has not been
  tried;
- the ECO stage's setup repair (`vt_swap`) also swaps cells of one Liberty footprint that are not flavours
  of one cell (`HB4xp67` hold buffers to `BUFx4`), whose pin shapes differ by a few nm; LVS and routing
  passed on every layout with such swaps;
- the top's sign-off ran as two runs, the mutant check apart (*cluster signoff 6*), to keep its memory away
  from IR and DRC, so there is no single verdict line for the top; `make signoff` runs it as one. The mutant
  check's equivalence proof needs more than 30 GB at the top and was stopped by the machine's memory, so its
  survivors were not tried for equivalence;
- the slew repair stage (`make eco_slew`, run *engine eco 2*) is not part of the chain: with memory to
  spare its detailed route stopped at its start on connectivity breaks in the kept wiring of 9,845 nets, a
  cause not yet found, so its routed results are not known;
- the engine testbench under tests/engine read 28 vector words while the vectors held 31, and failed from
  commit 003ff76 until this was found and fixed; no check ran it in that time.

## RTL freeze

The RTL was frozen at commit aa200b7. Two changes have been made since. The first, at commits 7073560 and
7ecbda4, has a reason from a report: the testbench assertions of the engine's units (`vn_unit`, `cn_unit`, `c2v_sort`, `bank_port`,
`parity_check`, `row_ctrl`) now wait for the first reset, as `out_collect`'s do, because the top's gate-level
bench simulates them around the top's netlist and they fired in the first cycle from random flop states
(run *cluster signoff 1*). Synthesis leaves them out, and both levels' netlists were byte-identical after
resynthesis. With it the engine's gate-level runs, RTL checks and bench passed again and its mutant draw was
unchanged (24 of 30); the top's bench (16 items), coverage, mutant and gate-level checks (24 of 24) passed.
The second commit put each unit's first-reset flag in one `ifndef SYNTHESIS` block with its assertions, which
sign-off's design check requires. The second, at commit 11213ea, has a failing test as its reason: a
probe of the top's bench found that the first codeword after a `fab_rst_n` release could pair the previous
CTRL enables (which chose the engine) with the reset ITER_CAP at one `dec_clk` offset of its first symbol,
because `cw_dispatch` chose the engine from the settings a cycle before the first symbol and sampled the cap
at the first symbol's edge. The cap now comes from the choosing cycle, as the interface's one-word settings
copy requires, and the dispatch unit bench, which fails on the previous RTL, checks it. From here an RTL
change needs a reason from a report, a review finding or a failing test.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off.
It also uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform
files of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and Python 3 with NumPy and pytest.

## Test command

    make ci

This runs, in two halves side by side: the model tests, the four-state reset checks of both levels,
`signoff run --only lock,design,bench` on the engine and `--only lock,design,bench,coverage,mutants` on the cluster;
and the engine's flow through global placement with its constraint and layout checks, then
`signoff run --early` on the placed engine and on the top's synthesized netlist. `.ci/run` installs what it
needs and runs it. In a fresh clone of commit 9876b27 both halves passed, side by side, in about 50 minutes,
40 of them in the mutant check, against an aim of 20 minutes.

## Building

`build/` is a link to a folder outside the checkout. The flow runs one stage per script with a checkpoint
after each:

    make synth floorplan pdn scan global place report cts global_route route eco final gds DESIGN=ldpc_engine
    make abstract DESIGN=ldpc_engine
    make gds DESIGN=ldpc_cluster
    make signoff

At the top a grid stage between routing and the ECO stage rebuilds the power grid above M6 (denser M7 over the
engines, the widest M8/M9 mesh) and routes again the signal nets that its new M7 rails cross. The ECO stage
swaps cells to other cells of the same footprint against the extracted routed database, faster for setup and
slew and slower on the data paths of hold misses, and changes no wire; at the top it first balances the
`dec_clk` trunk's lines the same way. The final netlist comes from it. `make signoff` rebuilds both levels to GDS at a pinned eight threads, runs `signoff` on the engine and then the
top, and ends with the project's own checks (`make checks`): the layout check of each level, the share of
clock wire below its layers, flat timing with clock insertion and skew through the hierarchy, and the estimate
of the top's IR drop at the engines from sign-off's own solver files (`scripts/ir_blocks.py`).

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| macros/ | behavioural models of the SRAM and register-file macros, and of the clock-gating cell |
| model/ | Python reference model, code tables and vector generator |
| tb/ | top-level testbench |
| tests/ | model tests, unit benches, generated vectors (tests/cases/) |
| constraints/ | grade settings and SDC of both levels |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | specification, interface, integration notes and design review |
| runs/ | run table, run records and layout pictures |
