Release 2: make signoff RELEASE=1 from a clean checkout
=======================================================

Commit 1392f7c was checked out into a new worktree whose build folder was a new, empty folder, and
``make signoff RELEASE=1`` ran from 15:19 in one command, at eight flow threads and six or eight sign-off cores.
Nothing was run by hand in that folder. This is the release run of release 1.0.

=========================================== =============== ===========================================================
step                                        duration        result
=========================================== =============== ===========================================================
engine, synthesis to GDS and views          113 minutes     GDS at 107 minutes; ``final.def`` byte-identical to that of
                                                            run *engine signoff 9*
engine sign-off (``-j 6 --record``)         26 minutes      SIGNOFF OPEN: 26 passed; open: mutants, electrical
engine release run (``-j 6 --release``)     26 minutes      SIGNOFF FAIL: 27 passed; failed: mutants, electrical
top, synthesis to GDS and bump map          69 minutes      beside the engine's sign-off; no router violation
top sign-off (``-j 8 --record``)            105 minutes     SIGNOFF FAIL: 26 passed; failed: slack; open: electrical,
                                                            levels (104 minutes of it in DRC, 864 windows)
top release run (``-j 6 --release``)        121 minutes     SIGNOFF FAIL: 27 passed; failed: slack, electrical, levels
project's checks (``make checks``)          62 minutes      FLAT_JOBS=1 beside the top's release run; FAIL
=========================================== =============== ===========================================================

Verdict lines
-------------

::

    SIGNOFF OPEN ldpc_engine (not signed off): 26 passed; open: mutants, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ldpc_engine (not signed off): 27 passed; failed: mutants, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ldpc_cluster (not signed off): 26 passed; failed: slack; open: electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL ldpc_cluster (not signed off): 27 passed; failed: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The last line is the top's release run, where ``record`` passed and the pending rows count for nothing. The
whole run took 6 hours 48 minutes, from 15:19 to 22:06, and ``make`` ended with an error, as it must with
failed checks.

The engine's figures are those of run *engine signoff 9* to the last digit (setup +6.1 ps, hold +8.2 ps, 3 data
slew pins at FF, mutants 25 of 30, power 113.36 mW), and so is its flat timing (insertion 301.4 ps, skew
94.7 ps, engine share 295.7 ps).

The top
-------

The top's global route went through its three repair rounds (39, 33 and 29 slew and load misses; the first
round's repair ended with ``GRT-0232`` and went on, as commit fa56151 allows), and the flow read setup +5.2 ps
and hold +8.4 ps after the ECO stage. Sign-off then read:

================================== ============================================= =============================
figure                             run *release 2*                               run *cluster route 10*
================================== ============================================= =============================
setup, worst                       -0.013 ps, ``out_valid_reg/QN`` to            +16.4 ps
                                   ``out_last`` at func SS (1 of 202 outputs)
hold, worst                        +18.0 ps (FF)                                 +17.9 ps
data slew over 90 ps, SS/TT/FF     8 / 2 / 1, worst ``wire27066/A`` 174.1 ps     19 / 3 / 1, worst 143.2 ps
clocks                             16 of 16; port skew at most 14.0 ps           16 of 16
mutants                            30 of 30, control 19 of 20                    not run
coverage                           98.97% of lines, 99.04% of branches           not run
IR drop                            1.12% (VDD), 1.36% (VSS), limit 1.5%          not run
power (workload, TT)               915.8 mW                                      not run
routing, DRC, LVS                  pass                                          not run
layout check                       66 of 66                                      66 of 66
clock wire below M6                10.43%                                        10.21%
================================== ============================================= =============================

The setup miss is 13 fs on a path through a hold buffer (``HB4xp67``, 114 ps) and three wire repeaters into
the output's 500 ps budget. The flow's own timing of the routed top read its worst path at +5.2 ps, so the ECO
stage's swaps did not look at it. The mutant check's equivalence proofs were stopped by the memory guard
(``yosys exited with -9``) in both top runs, so the one control survivor was not tried for equivalence; the
draw passes without it.

.. image:: release_2_top.png

The routed top of this run.

.. image:: release_2_engine.png

The routed engine of this run.

The project's checks
--------------------

``make checks`` ended FAIL, on its known items: the engine's layout check 116 of 117 (utilization 48.65%), the
top's 66 of 66; clock wire below the clock layers 9.44% in the engine and 10.43% at the top; the engine's
flat timing met setup (+6.1 ps) and hold (+8.2 ps), with insertion 301.4 ps and skew 94.7 ps passing and the
engine share 295.7 ps failing. Flat timing of the top through both netlists:

================================== ================================================= =============================
figure, flat, aged SS              run *release 2*                                   run *cluster route 10*
================================== ================================================= =============================
setup, worst                       -15.5 ps, ``out_valid_reg/QN`` to ``out_last``    +6.1 ps
hold, worst (FF)                   +8.2 ps                                           +8.2 ps
``dec_clk`` insertion              525.6 ps (405.8 TT, 354.4 FF)                     546.3 ps
skew, shared path's derate removed 138.8 ps (103.0 TT, 98.5 FF)                      142.1 ps
trunk to the engine pins           228.8 to 232.2 ps, skew share 22.7 to 26.5        250.7 to 252.7 ps
engine trees                       293.1 to 293.4 ps                                 293 to 294 ps
IR at the engines, both levels     at most 1.42% (VSS, ``u_engine4``), estimate      not run
================================== ================================================= =============================

Flat timing reads the ``out_last`` path 15.5 ps worse than sign-off does. The path lies wholly in the top, and
the cause of the difference has not been found.

Hand-off
--------

``make handoff HANDOFF_RUN="release 2"`` ran from the same worktree after the top's sign-off, beside the top's
release run, and wrote 22 files. It stopped with an error, as it must, since the views check failed. The
manifest records the commit as 1392f7c "with local changes to tracked files": the only change is
runs/signoff.csv, which ``--record`` wrote. The engine's Liberty models read up to 46.7 ps more setup slack
than flat timing into an engine at slow (allowed 10 ps), and up to 20.7 ps more hold slack; paths out of an
engine agree within 3.1 ps for setup. The LEF check passed outline, pin names, pin sides (223 on the north
edge), power pins (86 M6 straps) and layers, and failed its obstruction item on 4 short M5 pieces (0.011 um2).

After the release run
---------------------

Two chain changes were tried on copies of earlier layouts while this run went on, and are committed after it:
the post-route repair stage in the top's chain with port drivers reached by the ECO stage's swaps (run
*cluster eco 2*: no data slew pin over the limit), and a 15 ps selection margin in that stage (run *engine
eco 4*: none over in the engine). No ``make signoff`` has built them.
