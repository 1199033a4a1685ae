# orthoclase-nbldpc

A soft-decision nonbinary LDPC decoder cluster for an automotive SSD controller, in ASAP7 at 1.0 GHz. The
controller sends it a 1,152-symbol GF(16) codeword when hard decoding fails, with a 6-bit likelihood for each
of the 16 values of every symbol. Eight identical engines decode by block-layered Min-Max, each a hardened
partition with twelve SRAM macros, and a top level hands codewords to free engines, collects tagged results
and holds the AHB-Lite registers. The design is **not signed off**. Both levels are routed to GDS and every
`signoff` check has run on each. The engine meets timing and IR drop and misses on clock slew, data slew and its
mutant draw (run *engine signoff 2*). The top, rebuilt with register clock lines that take their latency from
buffers instead of folded wire (run *cluster route 4*), now meets setup (+10.8 ps) and hold (+38.0 ps at FF)
in sign-off and hold in flat timing, and passes DRC (on the windows that sign-off draws), LVS, routing,
gate-level simulation, crossings and the constraint checks. It misses on data slew (6 pins), on the clock
skew of its LLR input registers (51.3 ps against 50 ps), on IR drop at the engines (2.42% and 2.82% against
1.5% on the previous layout, whose grid it shares) and in flat setup at SS (-40.1 ps), where the routed trunk
reaches one engine 30 ps before another (run *cluster signoff 3*).

![Engine routed](runs/engine_route_2.png)

The routed engine (run *engine route 2*): five posterior banks in the north row, five message banks in the
south row, the register files in the central column, and the compute cross between them.

![Top routed](runs/cluster_route_4.png)

The routed top (run *cluster route 4*): the south row of five engines, the north row of three mirrored
engines west of the notch, and the spine between them with the dispatch, collection and register logic.

## Targets and results

Figures are at aged SS (0.63 V, 100 C, 4% aging on top of 5% OCV) and rest on the SRAM macros'
typical-only views, so every timing figure is an estimate. The engine's figures come from its second full
sign-off run (run *engine signoff 2*, layout from the flow of commit 750f56b), the top's from run *cluster
route 4* (flow of commit 824adbd) and the runs of *cluster signoff 3*, its IR drop from *cluster signoff 2*
(same grid, previous layout), and the bench figure from commit 003ff76.

| target | limit | measured | run |
|---|---|---|---|
| engine setup, `dec_clk` 1.0 GHz, routed | WNS >= 0 | +5.2 ps | engine signoff 2 |
| engine hold, routed | WNS >= 0 | +9.1 ps (FF) | engine signoff 2 |
| top setup, routed | WNS >= 0 | +10.8 ps (SS) | cluster signoff 3 |
| top hold, routed | WNS >= 0 | +38.0 ps (FF) | cluster signoff 3 |
| top flat timing, both netlists | WNS >= 0 | setup -40.1 ps (SS, TNS -147 ps), hold +11.2 ps (FF) | cluster signoff 3 |
| top trunk at the engine pins, aged SS, flat | 200 ps, pins within 16 ps | 199.5 to 231.3 ps | cluster signoff 3 |
| clock insertion and skew, flat | 600 ps and 100 ps; engine share 250 ps | top 640.1 ps, 221.4 ps; engine alone 416.8 ps, 159.3 ps; share 408.5 ps | cluster signoff 3, engine signoff 2 |
| iteration cycles (workload run) | at most 15,000 | 13,869 | bench, +test=workload |
| engine utilization | 45 to 47% | 45.69% | engine route 2 |
| SLVT share of placed cells | at most 32% | 12.4% engine, 6.3% top | engine route 2, cluster route 4 |
| scan chains | about 1,000 flip-flops | 786 or 787 (engine), 784 and 243 (top) | engine route 2, cluster route 3 |
| engine cells | plan: 27,000 placed | 52,833 at synthesis, 70,172 placed with taps | engine signoff 2 |
| clock wire below its layers | at most 5% | 13.09% engine, 9.05% top | engine route 2, cluster route 4 |
| static IR drop | 2% per rail: 0.5% engine, 1.5% top | 0.30% engine; top 2.42% (VDD) and 2.82% (VSS), by the project's estimate 1.56% at the engines' vias and 1.87% with the engine's own | engine signoff 2, cluster signoff 2 |
| line and branch coverage | at least 90% | 98.5% and 98.5% | engine signoff 2 |
| engine outline | 46% utilization | 152.6 x 230.6 um, 35,187 um2 | engine route 2 |
| die | goal on die_area_um2 | 345,514 um2 (bounding box 423,345 um2) | cluster route 2 to 4 |
| DRC | no marker outside the stock rules | engine pass (its draw), top pass (864 of 4,316 windows) | engine signoff 2, cluster signoff 3 |
| sign-off, both levels | SIGNOFF PASS | engine FAIL (23 passed); top no verdict (split runs; slew, port skew and IR open) | engine signoff 2, cluster signoff 3 |

The runs are recorded in [runs/runs.rst](runs/runs.rst). The design is twice the planned size (the design
specification's Size section gives the counts and their causes).

## What is closed and open

Closed: the specification and the reference model, the full RTL of both levels (frozen), the top-level testbench
(twelve runs, all passing on the RTL), the constraints of both modes, the four-state reset check and the scan
shift check, coverage (98.5% of lines and branches, part of CI), and both levels routed to GDS with no router
violation. In the engine's second full sign-off run, timing in every mode and corner, IR drop, routing, DRC (on
the windows that the run draws), LVS, equivalence, power, gate-level simulation, crossings and the constraint
checks passed, and the project's flat timing of the engine met setup and hold in every session. In the top's
runs of *cluster signoff 3*, setup and hold in every mode and corner, DRC (on its 864 windows), LVS, routing,
parasitics, gate-level simulation (24 of 24), crossings, bench, coverage, equivalence, the power grid,
placement, macros, corners and the constraint checks passed, and flat timing met hold in every session; the top's mutant check passed on the
same RTL in *cluster signoff 2*. The top's hold between its own register groups (design review C4) is settled:
its register lines are chains of buffers laid straight from the hub, and the flow's routed hold went from
-19.8 to +26.9 ps. The top's layout check passed 66 of 66 items.

Open, and listed in signoff/pending where the sign-off command judges it:

- the engine: clock slew (76 ps at TT against 60 ps on 15 pins), data slew (75 pins at SS, the worst the
  scan outputs that stitching added after the ports were buffered), and its own mutant draw (24 of 30 against
  85%; the six survivors change no port of the cluster in any run, and are held equivalent by reasoning, not
  by proof);
- the engine's clock tree: skew 159 ps flat against 100 ps, its share of insertion 411 ps against 250 ps,
  and 13.1% of its clock wire below M5 against 5%;
- the top's clock: the routed trunk reaches the engine pins in 199.5 to 231.3 ps flat at aged SS, against its
  200 ps share and 16 ps of spread (the clock-tree stage had them within 2.4 ps), and insertion through both
  levels is 640 ps against 600 ps with 221 ps of skew; its LLR input registers arrive 51.3 ps before the port
  registers' mean, against 50 ps (their register line has the most wire and came out early routed); and
  9.05% of the top's clock wire above the leaf buffers lies below M6 against 5%, the same 646 um as before
  over half the wire, now that the folded lines are gone;
- the top's flat setup: -40.1 ps at SS from `pair_iter_cap` into `u_engine7`, which the routed trunk reaches
  earliest; the top alone, on the engines' Liberty views, meets it by 10.8 ps;
- the top's data slew: 6 pins over 90 ps at SS (62 before), on its scan path and scan output ports;
- the top's IR drop: 2.42% on VDD and 2.82% on VSS against 1.5% on the previous layout, with the same grid and
  the engines at 107 mW each. Sign-off's solver draws each engine strap's current at one point; the project's
  estimate (`scripts/ir_blocks.py`), which takes that point's strap segment off, reads the grid at the
  engines' vias at up to 1.56% on VSS, over the top's 1.5% at two engines, and 1.87% with the engine's own
  0.30%, within the 2% that the levels share; the top's grid over the engines needs more metal or bumps. The IR check of this layout ran while the engine's report was missing, so it counted no engine
  power (0.60%, the top's cells alone) and is no verdict; nor is the power check of this layout;
- the levels check: the engine's full sign-off report must be written again after the RTL change of commit
  7ecbda4; a run for it was started and stopped to give the top's DRC its cores;
- three interface cases that the testbench does not reach from the ports;
- the four-state reset check shows CW_COUNT, FAIL_COUNT and IRQ_STATUS unknown in four-state simulation,
  because the event toggles have no reset by design; `irq` is known while IRQ_ENABLE is clear;
- synthesis merges the five bank wrappers' identical address and write-data registers into one copy, so
  those macro inputs share a register instead of each having its own beside the macro;
- the first-reset flag of the units' assertions is repeated in six engine modules and `out_collect` (eight
  lines each), so that each block of assertions stands whole under `ifndef SYNTHESIS`.

## RTL freeze

The RTL was frozen at commit aa200b7. One change has been made since, at commits 7073560 and 7ecbda4, for a
reason from a report: the testbench assertions of the engine's units (`vn_unit`, `cn_unit`, `c2v_sort`, `bank_port`,
`parity_check`, `row_ctrl`) now wait for the first reset, as `out_collect`'s do, because the top's gate-level
bench simulates them around the top's netlist and they fired in the first cycle from random flop states
(run *cluster signoff 1*). Synthesis leaves them out, and both levels' netlists were byte-identical after
resynthesis. With it the engine's gate-level runs, RTL checks and bench passed again and its mutant draw was
unchanged (24 of 30); the top's bench (16 items), coverage, mutant and gate-level checks (24 of 24) passed.
The second commit put each unit's first-reset flag in one `ifndef SYNTHESIS` block with its assertions, which
sign-off's design check requires. From here an RTL change
needs a reason from a report, a review finding or a failing test.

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

The ECO stage swaps cells to other flavours of the same footprint against the extracted routed database, faster
for setup and slew and slower on the data paths of hold misses, and changes no wire; the final netlist comes
from it. `make signoff` rebuilds both levels to GDS at a pinned eight threads, runs `signoff` on the engine and then the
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
