Closure 2: make signoff of the unload and reset change, engine only at this record
==================================================================================

Commit 578f1da was checked out into a new worktree whose build folder was a new, empty folder, on a new
machine, and ``make signoff`` ran from 19:16 at eight flow threads. The commit holds the two RTL changes of this
run: the unload reads the five posterior banks side by side, and the top units hold ``dec_rst_n`` one edge
longer. While the engine's flow ran, the worktree was moved to later commits (2afe9ea, c3efdc0 and 6b40e99) that
change only tests, documents and the top's sign-off core count, none of them an input of a flow stage, so the
stamps let every stage stand. The engine's sign-off read the bench and pending rows of 6b40e99.

The run had not ended at this record: the top's flow was in its global route, and the top's sign-off and the
project's ``make checks`` had not started.

=========================================== =============== ===========================================================
step                                        duration        result
=========================================== =============== ===========================================================
engine, synthesis to GDS and views          229 minutes     GDS at 222 minutes; global route 45 minutes, detailed
                                                            route 64 minutes, post-route repair 80 minutes, beside
                                                            benches and a second flow on the same machine
engine sign-off in the run (``-j 6``)       59 minutes      SIGNOFF FAIL: 26 passed; failed: electrical (one port over
                                                            the slew limit); open: mutants
top, synthesis to GDS                       not ended       in global route at this record (setup -90.3 ps and hold
                                                            +19.6 ps after its first route, before its repair rounds)
top sign-off, ``make checks``               not run
=========================================== =============== ===========================================================

The engine
----------

Synthesis gave 58,340 cells against 54,309 in run *closure 1*. The unload's buffers (640 flip-flops), the banks'
own unload addresses and the five decision registers added 730 scan flip-flops, and the chains grew from 892 or
893 to 965 or 966.

Global route went through its three repair rounds (154, 221 and 34 slew and load misses) and read setup +4.2 ps
and hold -53.0 ps. The detailed route ended with no violation after 64 minutes. The post-route repair stage read
76 data pins over the slew limit at SS, the worst the port ``scan_out[4]`` at 210.2 ps, and setup -4.8 ps and
hold -13.2 ps. It buffered 300 data nets and 5 clock nets (432 cells added, 64 resized) and routed every net
again with no violation, after which it read::

    eco_slew:   slow      1 pins over 90 ps, worst scan_out[4] 102.51 ps
    eco_slew:   typical   0 pins over 90 ps, worst none
    eco_slew:   slow    setup -44.0 ps, hold 25.2 ps
    eco_slew:   fast    setup 169.6 ps, hold 5.1 ps

The ECO stage made 55 flavour swaps and read setup +3.8 ps and hold +5.1 ps, with ``scan_out[4]`` still at
97.0 ps at SS. Sign-off found the same pin:

::

    FAIL  electrical   11 of 13 items passed, 985 s
            fail slew/func/SS: 1 pins over; worst scan_out[4] 0.09702 ns (at most 0.09)
            fail slew/shift/SS: 1 pins over; worst scan_out[4] 0.09702 ns (at most 0.09)

The verdict and the figures that sign-off wrote::

    SIGNOFF FAIL ldpc_engine (not signed off): 26 passed; failed: electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=58328 die_area_um2=35187 core_area_um2=34775 cell_area_um2=10295 wire_length_um=5.8986e+05
             power_mw=115.59 period_ns=1 setup_slack_ns=0.001343 hold_slack_ns=0.006209 timed_endpoints=43378

The mutant draw caught 25 of 30, the same five survivors as in run *closure 1*, and 17 of 20 in control, where
two new survivors (``row_ctrl.sv:468``) let the unload read the banks during a framing-error result, which no
port shows (signoff/pending gives the reasoning). Every other check passed: bench 12 of 12, coverage, equivalence,
gate-level simulation, slack (36 of 36), clocks, IR, power, routing, DRC and LVS. runs/signoff.csv gained the
figures of this sign-off through ``--record``.

Chain 4 ends on ``u_cn_unit.u_forward.first_level_q[87]_reg`` in the compute cross, far from its pin on the north
edge. The post-route repair stage chooses its nets before its full route and does not look at them again after
it, and the scan stage does not end a chain near its port. Either mend needs a new engine layout, so the miss
stands in signoff/pending from the commit after this record.

The project's checks were run by hand on the engine's final database and netlist:

================================== ============================================= =============================
figure                             run *closure 2*                               run *closure 1*
================================== ============================================= =============================
layout check                       116 of 117, utilization 51.85%                116 of 117, 48.85%
placed cells, cell area            78,255, 10,457.5 um2                          73,713, 9,689.5 um2
SLVT share                         11.6%                                         12.8%
clock wire below M5                13.68% (738.1 of 5,394.9 um)                  9.42% (492.2 of 5,224.9 um)
flat setup, hold (FF)              +1.6 ps, +6.2 ps                              +5.4 ps, +7.1 ps
insertion, skew at aged SS         319.3 ps, 112.1 ps (79.1 TT, 67.9 FF)         301.8 ps, 97.0 ps
engine share, skew share           313.6 ps, 124.7 ps                            296.2 ps, 112.5 ps
scan shift, final netlist          pass: chain 0 965 flops (inverted), chains    not run
                                   1 to 9 966 flops (true); a cut link is
                                   caught by its self-test
================================== ============================================= =============================

The bank buffers raised utilization by three points, put more of the tree's wire below M5 and took the engine's
own skew over 100 ps at aged SS (latest ``g_bank[1].u_posterior.u_macro/clk``), all on rows in signoff/pending.

.. image:: closure_2_engine.png

The routed engine of this run.
