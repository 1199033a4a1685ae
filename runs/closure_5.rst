Closure 5: the engine's tree rebuilt and the unload buffers gated, engine to its detailed route
===============================================================================================

Run *closure 4* signed off both levels of the RTL of commit 578f1da, but the project's checks read the engine's
clock tree and area worse than run *closure 1* had, before the unload's 730 new registers came in. This run is
one ``make signoff`` of the changes that answer that, from a new, empty build folder, in a worktree at commit
cd7526b, on the same machine, at eight flow threads. The run had not ended at this record.

=========================================== =============== ===========================================================
step                                        duration        result
=========================================== =============== ===========================================================
engine, synthesis to placement              27 minutes      58,026 cells at synthesis (58,340 in run *closure 2*)
engine, clock tree                          7 minutes       877 gate copies of 22 gates, four levels of buffers
engine, global route, first                 75 minutes      stopped in its third repair round (GRT-0229)
engine, global route, again                 57 minutes      setup -13.1 ps, hold -13.4 ps after three rounds
engine, detailed route                      67 minutes      no router violation
post-route repair stage                     not ended       in its full route at this record
the rest, sign-off, the top, checks         not run
=========================================== =============== ===========================================================

Cause
-----

The tree of run *closure 4* was read from its detailed route, with the post-route stage's own extraction, and
from its final layout, with sign-off's. Its root drove six
buffers over the engine's height. Routed, that net ran 124 um below M5 (58 um of it on M2 through the engine's
centre) and read 182 ps and 166 ps of slew at aged SS at the two northern buffers. The post-route repair stage
then buffered it, with two repeaters in front of three branches and one in front of the other three, which put
57 ps between the branches' outputs. The same stage buffered leaf nets of gate copies whose registers spread
over up to 40 um. A memory's copy of its gate, an ``ICGx4``, drove 25 fF and took
65.8 ps, against 37.5 ps on average for the copies that drive registers, so the macro pins were among the latest
sinks. Flat skew read 119.3 ps at aged SS (97.0 ps in run *closure 1*).

Fix
---

- The second level of the tree takes eight buffers within 60 um, and the root four at most (commit cd7526b).
- A memory's gate copy is ``ICGx8DC``, and gate copies group registers within 25 um instead of 40 um.
- Each half of a bank's unload buffer shifts on a clock gate of its own from ``dec_clk``, so the 640 registers
  lose their load enable. The engine regression and bench read the same results and the same 249-cycle unload.
- The global route's rounds after a failed incremental route route every net anew (commit 467e8ab).

Before and after
----------------

The tree figures below come from the project's clock-tree script (``scripts/clock_tree.tcl``) run in an OpenROAD
session on each run's checkpoint after the tree stage, at aged SS with placement parasitics. They are estimates
to compare the trees, not the flat check, which reads sign-off's extraction of the finished layouts.

=================================== ================== ================== ==================
figure, after the tree stage        run *closure 1*    run *closure 4*    run *closure 5*
=================================== ================== ================== ==================
insertion, latest sink              297.4 ps           305.8 ps           288.7 ps
skew (worst pair, CRPR)             87.8 ps            88.2 ps            82.0 ps
engine share of insertion           291.3 ps           299.7 ps           282.4 ps
utilization                         47.94%             50.99%             51.07%
=================================== ================== ================== ==================

The same script on run *closure 4*'s placement, straight after the tree and before its repair, read skew
90.0 ps and insertion 308.1 ps with the old tree script and 91.4 ps and 299.5 ps with the new one. The
finished run *closure 1* read 97.0 ps and 301.8 ps flat, 9 ps of skew over its estimate here.

The clock wire above the leaf cells measured on the global route's guides lies 1.94% below M5 (106.6 of
5,495.1 um), against 8.66% on run *closure 4*'s guides (462.8 of 5,346.9 um). The routed figure is the one the
check judges.

Routed
------

The detailed route ended with no violation. The same script, on an extraction of each run's detailed route made
the flow's way (``flow/extract.tcl``), before any post-route stage, reads at aged SS:

=================================== ================== ==================
figure, detailed route              run *closure 4*    run *closure 5*
=================================== ================== ==================
insertion, latest sink              319.3 ps           297.3 ps
skew (worst pair, CRPR)             107.7 ps           95.5 ps
engine share of insertion           313.5 ps           291.3 ps
setup, hold (SS)                    -4.8 ps, -13.2 ps  -30.2 ps, +16.2 ps
clock wire below M5 (routed)        15.96%             11.07%
=================================== ================== ==================

Run *closure 1*'s finished engine read 97.0 ps, 301.8 ps and 296.2 ps flat, and 9.42% below M5. The latest sink
is now a register behind two gates (``u_vn_unit.g_parked[4].stored[169]_reg``), and the earliest a message
bank's write-data register. Of the 611.0 um below M5, 175.0 um lie on the 168 nets from a gate copy to the copy of
the gate behind it, which stand side by side (80% of those nets' 218.3 um); the tree's buffer nets put 8.4% of
their wire below M5.

The root's net now routes on M5 and M6 (1.6 of 236.2 um below), but its northern buffer, 88 um from the root,
reads 89.1 ps of slew at aged SS. The post-route repair stage read no register or memory pin over 60 ps at TT
(worst 46.5 ps), and took two clock nets into its first round as nets with a pin within 15 ps of the data limit
at SS; on the extraction above those are the root's net and one first-level net (75.9 ps). Its repair put
three buffers on one of those two nets and two on the other, and read setup -65.4 ps at SS on its estimate
afterwards (-30.2 ps before). Which branches those buffers stand in front of has not been read; in run
*closure 4* such buffers delayed some branches only. The stage was in its full route at this record and ends
with the session, so the routed tree after it has not been measured.

.. image:: closure_5_engine.png

The detailed route of this run's engine, before the post-route stages.

Utilization
-----------

The gated buffers took 314 cells off synthesis, but placement's repair added 364 buffers more than in run
*closure 4*, and the placed standard-cell area is the same: 9,286.8 um2 (46.05%) against 9,285.9 um2 (46.04%).
Run *closure 1* placed 8,715.7 um2 (43.22%). The unload's registers and logic are that difference: 267 um2 of
flip-flops, 215 um2 of logic and 86 um2 of repair buffers. The clock tree stage adds about the same in both runs
(954 um2 in run *closure 1*, 1,014 um2 here, of it 660 um2 of hold buffers and 275 um2 of gate copies), so
utilization stays about three points over run *closure 1* at placement and after the tree stage (51.69% on the
detailed route). By reasoning, not by a built alternative, it cannot return to 48.85% while the unload keeps the
640 buffer registers that its side-by-side reads use to leave in 249 cycles, unless the difference is taken from
elsewhere in the engine.

Not run
-------

The post-route repair stages (the first not ended), the ECO stage, the final stage, the GDS, the views, both
sign-offs, the top's flow and ``make checks`` did not run. The project's flat timing, clock-layer and layout checks
have not been run on this layout, so the README's table and signoff/pending still give run *closure 4*'s figures.
