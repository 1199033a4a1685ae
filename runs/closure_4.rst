Closure 4: the engine with both post-route stages, and the top on its views
===========================================================================

One ``make signoff`` in the build folder of runs *closure 2* and *closure 3*, in a worktree at b9a7a56 that
moved to 06b32ae before the engine's sign-off began (bench, pending rows and README only). The stamps kept
the engine's stages to the detailed route of run *closure 2* and redid it from the post-route repair stage,
whose script had changed (a repeater every 20 um on port nets), through the second post-route stage
(``flow/eco_slew_fix.tcl``), the ECO stage with the engine's setup margin raised from 5 to 10 ps, the final,
GDS and report stages and the three timing views, at eight flow threads.

The top's floorplan ran again on the new views and wrote the same database, and the stamps of the stages after
it summed that database and not the views, so the top's placement, tree and routes of run *closure 2* were
kept and the top resumed at its post-route repair stage, whose script had changed. A build from an empty
folder would have redone them on the new views; the stamps now sum the engine's views in every stage of the
top (commit c64ba6b, after this run).

=========================================== =============== ===========================================================
step                                        duration        result
=========================================== =============== ===========================================================
engine, post-route repair to views          about 2 hours   full route 60 minutes, no router violation; second
                                                            stage 33 minutes, 21 nets routed again, none violated
engine sign-off (``-j 6``)                  46 minutes      SIGNOFF PASS: 28 passed, 6 not applicable
top, floorplan, post-route repair to bumps  72 minutes      floorplan unchanged; full route in the repair stage, no
                                                            router violation; the second stage found nothing to do
top sign-off (``-j 12``)                    162 minutes     SIGNOFF PASS: 29 passed, 4 not applicable; DRC alone
                                                            ended at 162 minutes
``make checks``                             37 minutes      fails on the rows that signoff/pending lists
=========================================== =============== ===========================================================

The engine
----------

The post-route repair stage read the routed engine of run *closure 2* and repaired it in three rounds::

    eco_slew: before repair
    eco_slew:   slow     76 pins over 90 ps, worst scan_out[4] 210.24 ps
    eco_slew:   slow    setup -4.8 ps, hold -13.2 ps
    eco_slew:   fast    setup 173.7 ps, hold -41.1 ps
    eco_slew: 445 cells added, 64 resized, 0 moved by the repair
    eco_slew: after routing
    eco_slew:   slow     12 pins over 90 ps, worst _084829_/A1 96.60 ps
    eco_slew:   fast    setup 167.1 ps, hold -0.4 ps

``scan_out[4]``, the pin that run *closure 2* left at 97.0 ps, is no longer among them. The full route moved
nets that the repair had left alone, as in run *engine eco 5*, and the second stage took them::

    eco_slew_fix: 2 data nets within 5 ps of the limit
    eco_slew_fix: 11 cells added, 0 resized, 0 moved by the repair
    eco_slew_fix: 21 nets with new global routes
    eco_slew_fix: 0 router violations
    eco_slew_fix: after routing
    eco_slew_fix:   slow      0 pins over 90 ps, worst none
    eco_slew_fix:   fast    setup 174.6 ps, hold 5.2 ps

Every figure of both stages equals run *engine eco 6*'s, which ran them at six threads on the same routed
engine. The ECO stage, with its setup margin now 10 ps, made 103 flavour swaps (53 in run *engine eco 6*) and
read setup +4.1 ps and hold +5.2 ps; it reached no more than +4.1 ps. A sign-off run of only parasitics and
slack on this engine, before the full one, read setup +4.1 ps where run *engine eco 6* had read -0.4 ps on
``llr_data[11]``.

The engine's sign-off passed every check for the first time::

    PASS  electrical   13 of 13 items passed, 890 s
    PASS  slack        36 of 36 items passed, 898 s
    PASS  mutants      2 of 2 items passed, 2727 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +4.1 ps (func SS), hold +5.9 ps (FF), clock skew 84.7 ps and port skew 41.6 ps, clock slew 52.5 ps, no
data slew pin over the limit, IR drop 0.41%, 115.6 mW at TT, coverage 98.55% of lines and 98.63% of branches,
DRC, LVS and routing clean. The mutant draw caught 27 of 30 (90%) and 19 of 20 in control (95%): the bench's new
register-file counts catch survivors 2 (extra backward-store reads, ``cn_unit.sv:252``) and 7 (backward-store
writes during reset, ``rf_128x64.sv:23``), which both fail every run of the bench on the mutated netlist of run
*closure 3*'s sign-off; survivors 9, 11 and 16 and control 93 remain (the README lists the reasoning on each).
The slew and mutant rows were taken out of signoff/pending before the run, since nothing would fail under
them. runs/signoff.csv took the engine's figures through ``--record``.

The project's engine checks ran on this engine beside the top's flow: layout check 116 of 117 (utilization
51.86% against the plan's 45 to 47%), clock wire below M5 13.55%, scan shift passed on all ten chains (965 and
966 flip-flops), and flat timing met setup +4.1 ps and hold +5.9 ps but missed skew (119.3 ps at aged SS, 88.8
ps at TT, 78.0 ps at FF, against 100 ps) and the engine share (319.5 ps against 250 ps); insertion 325.2 ps
passes. Those rows stand in signoff/pending.

The top
-------

The top's post-route repair stage read 7 pins over the slew limit at SS (the same as in run *closure 3*),
repaired 59 and 2 data nets in two rounds with a repeater every 20 um on port nets (101 cells added), routed
every net again with no violation, and read no pin over the limit, setup -61.9 ps at SS and hold +6.4 ps at FF.
The second stage found no net within 5 ps of the limit and hold above 5 ps, and changed nothing. The ECO stage
balanced the trunk, made 56 flavour swaps and read setup -0.2 ps with 80 ps of uncertainty at the engine clock
pins; the route report reads setup -0.4 ps on ``scan_out[80]``, from ``u_collect.u_port_buffer.skid_valid_reg``
through 23 buffers (+25.9 ps on the same port in run *closure 3*, before the repeaters every 20 um on port nets;
the two paths were not compared buffer by buffer).

Sign-off read that path at +4.9 ps, hold +16.0 ps at FF, and no data slew pin over the limit, and the top
signed off for the first time::

    PASS  electrical   13 of 13 items passed, 2739 s
    PASS  slack        30 of 30 items passed, 2740 s
    PASS  lvs          7 of 7 items passed, 4060 s
    PASS  clocks       16 of 16 items passed, 4468 s
    PASS  ir           2 of 2 items passed, 6194 s
    PASS  routing      6 of 6 items passed, 7629 s
    PASS  drc          3 of 3 items passed, 9733 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ldpc_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Clock slew 22.8 ps at TT and port skew 14.6 ps on ``dec_clk`` at SS; IR drop 1.14% (VDD, at ``u_engine1``) and
1.39% (VSS, at ``u_engine4``) against 1.5%; 933.7 mW at TT; coverage 99.00% of lines and 99.06% of branches; the
mutant draw 30 of 30 and 19 of 20 in control, the survivor again the known ``third_valid && third_side.feed``
of ``vn_unit``; the cluster bench's runs took 45 s. The streams measure 1,911.2 and 3,642.1 cycles per codeword.
The levels check read the engine's PASS from its default folder. runs/signoff.csv took the top's figures.

The project's checks
--------------------

``make checks`` ran after the top's sign-off, in the worktree at f3a76a5, with ``FLAT_JOBS=3``.

================================== ============================================= =============================
figure                             run *closure 4*                               run *closure 3*
================================== ============================================= =============================
engine layout check                116 of 117, utilization 51.86%                116 of 117, 51.85%
top layout check                   66 of 66, SLVT 7.1%                           66 of 66, SLVT 7.1%
clock wire below M5, engine        13.55% (735.1 of 5,424.7 um)                  13.68%
clock wire below M6, top           9.65% (688.9 of 7,137.2 um)                   9.66%
scan shift, engine                 pass: chain 0 965 (inverted), 1 to 9 966      the same
scan shift, top                    pass: 80 and 81 802, 82 803 (inverted),        the same
                                   83 264
engine flat, setup and hold        +4.1 ps, +5.9 ps; skew 119.3 ps at SS         +1.6 ps, +6.2 ps; 112.1 ps
top flat, setup and hold           -7.5 ps (``scan_out[80]``), +5.9 ps (FF)       +3.8 ps, +6.2 ps
insertion, skew through both       549.7 ps, 158.2 ps (117.6 TT, 114.8 FF)       544.1 ps, 151.4 ps
trunk, engine share                229.5 to 232.9 ps, 316.7 to 317.0 ps          229.5 to 233.2 ps, 310.9 to 311.2 ps
IR at the engines (estimate)       at most 1.50% (VSS, ``u_engine4``), pass       at most 1.50%
================================== ============================================= =============================

Flat timing through both netlists reads the ``scan_out[80]`` path 12.4 ps worse than sign-off, which times the
engines by their Liberty views and references the top's port budgets to another register; the miss stands in
signoff/pending with the clock rows. The integration notes' Scan table was written again from these chains
(``make scan-table SCAN_RUN="closure 4"``); the lengths and polarities are unchanged.

.. image:: closure_4_top.png

The routed top of this run.

.. image:: closure_4_engine.png

The routed engine of this run.

