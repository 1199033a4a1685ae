Closure 1: make signoff from a clean checkout with the post-route repair at both levels
=======================================================================================

Commit f1d231d was checked out into a new worktree whose build folder was a new, empty folder, on a new
machine, and ``make signoff`` ran from 22:42 in one command, at eight flow threads and six or eight sign-off
cores. It is the first ``make signoff`` that builds the three chain changes made after release 1.0: the
post-route repair stage in the top's chain with the ECO stage's slew swaps reaching the drivers of ports
(commit 2c836e3), data nets chosen within 15 ps of the slew limit in that stage (commit 736e9d4), and a 25 ps
setup margin for the top's flavour swaps (commit f1d231d).

While the run went on, signoff/pending was changed twice in the worktree, by checking out commits 131f341 and
97a9422, which differ from f1d231d in signoff/pending alone:

- The engine's sign-off in the run failed on one item only, ``electrical:pending/slew/*``: the pending row of
  the engine's data slew had nothing left under it (``nothing fails under the pending row``). The row was
  removed (131f341) and the engine's sign-off was run again on the same build, ``signoff run -j 6 --record``
  into the same folder, beside the top's flow.
- The top's post-route repair stage read no data slew pin over the limit at any corner on its routed
  extraction, and its ECO stage read setup +21.9 ps after its swaps, so the top's rows for data slew and for
  the output setup of ``out_last`` were removed (97a9422) before the top's sign-off began.

Nothing else was run by hand in that folder, and the flow read no file that these commits change.

=========================================== =============== ===========================================================
step                                        duration        result
=========================================== =============== ===========================================================
engine, synthesis to GDS and views          131 minutes     GDS at 125 minutes; post-route repair 38 minutes
engine sign-off in the run (``-j 6``)       27 minutes      SIGNOFF FAIL: 26 passed; failed: electrical (the stale
                                                            pending row alone); open: mutants
engine sign-off again (``-j 6 --record``)   30 minutes      SIGNOFF OPEN: 27 passed; open: mutants
top, synthesis to GDS and bump map          90 minutes      beside the engine's sign-off; no router violation
top sign-off (``-j 8 --record``)            100 minutes     SIGNOFF OPEN: 28 passed; open: levels (97 minutes of it
                                                            in DRC, 864 windows)
project's checks, by hand as inputs came    35 minutes      see below; beside the top's sign-off
=========================================== =============== ===========================================================

Verdict lines
-------------

::

    SIGNOFF FAIL ldpc_engine (not signed off): 26 passed; failed: electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ldpc_engine (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ldpc_cluster (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The engine
----------

=========================================== ========================== ==========================
figure                                      run *release 2*            run *closure 1*
=========================================== ========================== ==========================
setup, worst (func SS)                      +6.1 ps                    +5.4 ps
hold, worst                                 +8.2 ps (FF)               +7.1 ps (FF)
data slew over 90 ps                        3 pins at FF, 91.1 ps      none; worst 83.2 ps (SS)
clock slew at TT                            52.9 ps                    51.7 ps
port skew                                   not recorded here          at most 16.8 ps
IR drop, VDD and VSS                        0.36%                      0.35% and 0.36%
power (workload, TT)                        113.4 mW                   113.4 mW
cell area                                   9,648.8 um2                9,689.5 um2
mutants, main and control                   25 of 30, 18 of 20         25 of 30, 18 of 20
layout check                                116 of 117 (48.65%)        116 of 117 (48.85%)
clock wire below M5                         9.44%                      9.42%
flat insertion and skew, aged SS            301.4 ps and 94.7 ps       301.8 ps and 97.0 ps
engine share                                295.7 ps                   296.2 ps
=========================================== ========================== ==========================

At the engine the post-route repair stage found 40 data pins over the slew limit at SS (the worst
``scan_out[4]`` at 282.0 ps) and 10 register clock pins over 60 ps at TT, repaired 289 nets and then 63
(cells: 395 added, 59 resized, none moved), routed every net again with no router violation, and read setup
-14.1 ps and hold +4.8 ps on its own estimate; the ECO stage's flavour swaps took setup to +5.4 ps. The same
figures came from the trial of run *engine eco 4* on the layout of run *engine signoff 9*. The checks that only
signoff's release run makes were not run (no ``--release`` in this run).

The top
-------

The top's global route went through its three repair rounds (31, 26 and 24 slew and load misses) and read
setup -19.8 ps after them. Its post-route repair stage found 6 data pins over the slew limit at SS (the worst
``wire26585/A`` at 113.2 ps), repaired 50, 32 and 6 nets (31 cells added, 25 resized), routed every net again
with no router violation, and read no pin over the limit at any corner, with setup +5.5 ps and hold +14.6 ps.
The ECO stage balanced the trunk's lines (engine pins 222.7 to 226.1 ps at SS on its own extraction), made 25
flavour swaps at the 25 ps setup margin and read setup +21.9 ps; the route report read +26.1 ps. Sign-off then
read:

================================== ============================================= =============================
figure                             run *closure 1*                               run *release 2*
================================== ============================================= =============================
setup, worst (func SS)             +27.0 ps, ``upstream_data[88]_reg`` to        -0.013 ps, ``out_valid_reg``
                                   ``scan_out[82]``                              to ``out_last``
hold, worst                        +23.4 ps (FF)                                 +18.0 ps (FF)
data slew over 90 ps, SS/TT/FF     0 / 0 / 0, worst ``scan_out[24]`` 86.3 ps     8 / 2 / 1, worst 174.1 ps
clocks                             16 of 16; clock slew 41.0 ps at TT, port      16 of 16; 20.5 ps and 14.0 ps
                                   skew at most 22.1 ps
mutants                            30 of 30, control 19 of 20                    30 of 30, 19 of 20
coverage                           98.97% of lines, 99.04% of branches           the same
IR drop                            1.12% (VDD), 1.36% (VSS), limit 1.5%          1.12% and 1.36%
power (workload, TT)               916.4 mW                                      915.8 mW
cell area, wire length             2,928.6 um2, 346,931 um                       2,911.7 um2, 338,474 um
routing, DRC, LVS                  pass                                          pass
levels                             open: the engine's report says OPEN           open
================================== ============================================= =============================

The top's verdict is OPEN, since its levels check needs the engine's sign-off to say PASS and the engine's
mutant draw keeps it OPEN. No check of either level failed.

.. image:: closure_1_top.png

The routed top of this run.

.. image:: closure_1_engine.png

The routed engine of this run.

The project's checks
--------------------

The project's checks were run from the same worktree by hand, each as ``make checks`` runs it, as soon as
their inputs existed, beside the top's sign-off: the layout check and the clock-layer share of both levels on
the final databases, the engine's flat timing after its sign-off, the top's flat timing (``FLAT_JOBS=3``) once
the top's sign-off had written its parasitics, and the IR estimate at the engines once its IR check had passed.
``make checks`` itself starts in the run after the top's sign-off and had not ended at this record.

================================== ============================================= =============================
figure                             run *closure 1*                               run *release 2*
================================== ============================================= =============================
layout check, engine and top       116 of 117 (utilization 48.85%), 66 of 66     116 of 117 (48.65%), 66 of 66
clock wire below the clock layers  9.42% engine (492.2 of 5,224.9 um),           9.44% and 10.43%
                                   6.73% top (503.4 of 7,481.2 um)
engine flat: setup, hold (FF)      +5.4 ps, +7.1 ps                              +6.1 ps, +8.2 ps
engine insertion, skew, share      301.8 ps, 97.0 ps, 296.2 ps                   301.4 ps, 94.7 ps, 295.7 ps
top flat: setup, hold (FF)         +5.4 ps (inside ``u_engine2``), +7.1 ps       -15.5 ps (``out_last``), +8.2 ps
``dec_clk`` insertion              519.9 ps (402.7 TT, 351.1 FF)                 525.6 ps
skew, shared path's derate removed 137.3 ps (101.2 TT, 101.7 FF)                 138.8 ps (103.0 TT, 98.5 FF)
trunk to the engine pins           222.9 to 226.3 ps, skew share 21.9 to 25.5    228.8 to 232.2 ps, 22.7 to 26.5
engine trees                       293.5 to 293.9 ps                             293.1 to 293.4 ps
IR at the engines, both levels     at most 1.43% (VSS, ``u_engine4``), estimate  at most 1.42%
================================== ============================================= =============================

Each check failed on its known items only (utilization, clock layers, the engine share, the skew through both
levels, the trunk), as in run *release 2*; ``scripts/ir_blocks.py`` passed.

Flat timing and sign-off's port budgets
---------------------------------------

A diagnostic session of ``scripts/flat_timing.tcl`` at func SS (not part of any check) printed the registers
that the SDC's ``at_mean_arrival`` chose as the reference of the port budgets, and the worst path into
``out_last``. For ``dec_clk`` it chose ``u_engine0/u_row_ctrl.beat_word[33]_reg/CLK``, where sign-off's
effective SDC names ``u_collect.u_port_buffer.skid_data[75]_reg/CLK``: the function takes the register nearest
the mean arrival among all sinks of the netlist, and the flat netlist's sinks are mostly the engines'. The
required time of ``out_last`` in flat timing::

    1000.0 1000.0   clock dec_clk (rise edge)
       5.4 1005.4 ^ dec_clk (in)
      20.7 1026.1 ^ dec_clk_root/Y (BUFx12f_ASAP7_75t_SL)
      44.7 1070.8 ^ dec_clk_hub/Y (BUFx12f_ASAP7_75t_SL)
       ...          (the u_engine0 trunk line and the engine's tree)
       1.3 1469.0 ^ u_engine0/u_row_ctrl.beat_word[33]_reg/CLK (SDFHx1_ASAP7_75t_L)
     -30.0 1439.0   clock uncertainty
       0.0 1439.0   clock reconvergence pessimism
    -500.0  939.0   output external delay
            874.3   data arrival time (from u_collect.port_beat[80]_reg)
              64.6   slack (MET)

The launch runs through ``dec_clk_register_hub`` and the reference through ``dec_clk_hub``, so the two share
only the root and little pessimism is removed. Flat timing and sign-off therefore time the top's port paths
against different clock paths. Whether this made the 15.5 ps of run *release 2* on ``out_last`` was not measured
on that layout.
