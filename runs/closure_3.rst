Closure 3: the top of the unload and reset change, on the engine of run closure 2
=================================================================================

Run *closure 2* stopped with the top in its post-route repair stage. This run resumed it in the same build
folder. The worktree was checked out at 5331c74, which differs from 578f1da only in tests, documents, scripts
and the Makefile's sign-off core count, so the stamps kept every stage from the engine's synthesis to the top's
detailed route, and ``make signoff-cluster-build`` at eight flow threads ran the top's post-route repair, ECO,
final, GDS and report stages and wrote the bump map again, unchanged. The engine is the one built and signed off
in run *closure 2*.

The top's sign-off ran at 699e764, beside the engine trial of run *engine eco 5* and a rerun of the engine's
sign-off, and was killed by the kernel's out-of-memory handler 89 minutes in, after 23 checks had passed, and the same handler ended
the top mutant check's equivalence proof in both runs. It was
run again from the start at 42bcc46, whose cluster bench counts bank reads, at twelve cores with nothing else
heavy beside it. The engine's sign-off was run again at 699e764 (``--out`` of its own, ``-j 4``), to judge the
engine bench's new bank-read check on the same layout; the worktree moved to 42bcc46 while it ran, which
changes only the cluster bench and a define that the engine bench does not set.

=========================================== =============== ===========================================================
step                                        duration        result
=========================================== =============== ===========================================================
top, post-route repair to bump map          88 minutes      repair 75 minutes (full route of every net), no router
                                                            violation
engine sign-off again (``-j 4``)            69 minutes      SIGNOFF OPEN: 26 passed; open: electrical
                                                            (``scan_out[4]``), mutants (25 of 30; control 19 of 20)
top sign-off, first                         killed          out of memory at 89 minutes, 23 checks passed
top sign-off (``-j 12``)                    136 minutes     SIGNOFF FAIL: 28 passed; failed: levels
``make checks``                             47 minutes      fails on the rows that signoff/pending lists
=========================================== =============== ===========================================================

The top
-------

The top's synthesis (10,116 cells) and its stages to the detailed route ran in run *closure 2*. The detailed
route ended with no violation. The post-route repair stage read::

    eco_slew:   slow      7 pins over 90 ps, worst wire22264/A 125.50 ps
    eco_slew:   slow    setup -6.7 ps, hold 34.8 ps
    eco_slew:   fast    setup 59.0 ps, hold 7.8 ps

It repaired 59, 24 and 8 data nets in three rounds (61 cells added, 19 resized), routed every net again with no
violation, and then read no pin over the limit, setup -7.7 ps at SS and hold +7.0 ps at FF. The ECO stage
balanced the trunk to the engines at 229.2 to 232.9 ps at SS, made 52 flavour swaps, and read setup +24.7 ps
with its 25 ps margin and hold +5.4 ps. The route report reads setup +25.9 ps (``scan_out[80]``) and hold
+5.4 ps (``pair_iter_cap[19]_reg/SI``).

The sign-off run again alone read setup +28.8 ps and hold +15.2 ps, no data slew pin over the limit, clocks 16
of 16, IR drop 1.14% (VDD) and 1.39% (VSS) against 1.5%, 933.6 mW at TT, coverage 99.00% of lines and 99.06%
of branches, and DRC, LVS and routing clean. The mutant draw caught 30 of 30 and 19 of 20 in control: with the
bank-read and store-clock checks of the cluster bench, the unload request held high (``row_ctrl.sv:468``) and
``decode_active`` held after the decode's end (``row_ctrl.sv:396``) no longer survive, and the one survivor is the
known ``third_valid && third_side.feed`` of ``vn_unit``. The bench's runs took 48 s. The only failure is levels::

    FAIL  levels       0 of 1 items passed, 0 s
            fail ldpc_engine: build/signoff/ldpc_engine/report.json says FAIL
    SIGNOFF FAIL ldpc_cluster (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

That report is the engine's sign-off of run *closure 2*, written before the slew pin had its pending row. The
engine's rerun in this run, which says OPEN, went to a folder of its own, so the check did not read it. The
levels check waits on the engine's PASS in any case. runs/signoff.csv gained the top's figures through
``--record``.

The engine's sign-off again
---------------------------

Every figure equals run *closure 2*'s. The bench's new bank-read count caught the two control mutants that had
survived there (``row_ctrl.sv:468``, the unload reading the banks during a framing-error result), both in
``test=backpressure,seed=7``, so control rose from 17 to 19 of 20. The main draw stays at 25 of 30 with the same
five survivors, and ``scan_out[4]`` stays at 97.0 ps, now on its pending row::

    OPEN  electrical   11 of 13 items passed, 932 s
    OPEN  mutants      1 of 2 items passed, 4076 s
    SIGNOFF OPEN ldpc_engine (not signed off): 26 passed; open: mutants, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks
--------------------

``make checks`` ran in the worktree at 42bcc46 (``FLAT_JOBS=2``) while the top's sign-off was in its last
checks.

================================== ============================================= =============================
figure                             run *closure 3*                               run *closure 1*
================================== ============================================= =============================
engine layout check                116 of 117, utilization 51.85%                116 of 117, 48.85%
top layout check                   66 of 66, SLVT 7.1%                           66 of 66, SLVT 6.6%
clock wire below M5, engine        13.68% (738.1 of 5,394.9 um)                  9.42%
clock wire below M6, top           9.66% (689.0 of 7,131.0 um)                   6.73%
scan shift, engine                 pass: chain 0 965 (inverted), 1 to 9 966       not run
scan shift, top                    pass: 80 and 81 802, 82 803 (inverted),        not run
                                   83 264
engine flat, setup and hold        +1.6 ps, +6.2 ps; skew 112.1 ps at SS          +5.4 ps, +7.1 ps; 97.0 ps
top flat, setup and hold           +3.8 ps (in ``u_engine0``), +6.2 ps (FF)        +5.4 ps, +7.1 ps
insertion, skew through both       544.1 ps, 151.4 ps (108.3 TT, 105.4 FF)       519.9 ps, 137.3 ps
trunk, engine share                229.5 to 233.2 ps, 310.9 to 311.2 ps          222.9 to 226.3 ps, 293.5 ps
IR at the engines (estimate)       at most 1.50% (VSS, ``u_engine4``), pass       at most 1.43%
================================== ============================================= =============================

The scan table of the integration notes was written from these chains (``make scan-table``). Its new guard was
seen to refuse a result whose recorded netlist is a copy of the final one at another path.

.. image:: closure_3_top.png

The routed top of this run.
