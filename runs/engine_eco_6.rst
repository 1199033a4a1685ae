Engine eco 6: a second post-route repair on the first one's wires
==================================================================

Run *engine eco 5* showed that the post-route repair stage's full route moves nets that its repair left alone.
A new stage (``flow/eco_slew_fix.tcl``, checkpoint ``9_fix``) follows it. It reads the first stage's extraction
of the routed wires instead of extracting again, since extraction drops the router's patches. It buffers the
data nets with a pin within 5 ps of the limit and repairs hold under the 5 ps margin, then routes only the
changed nets, keeping every other wire. The procedures that both stages share moved to
``flow/slew_repair.tcl``.

The trial ran the stage at eight threads on the engine of run *engine eco 5*. The ECO and final stages followed
by hand with ``ECO_SOURCE=9_fix``, and then ``signoff run --only routing,parasitics,electrical,slack`` with an
``--out`` of its own. The stage took 30 minutes: two data nets took three repeaters, eight hold buffers were
added, and 21 nets were routed again with no violation::

    eco_slew_fix: before repair
    eco_slew_fix:   slow     12 pins over 90 ps, worst _084829_/A1 96.60 ps
    eco_slew_fix:   fast    setup 174.5 ps, hold -0.4 ps
    eco_slew_fix: after routing
    eco_slew_fix:   slow      0 pins over 90 ps, worst none
    eco_slew_fix:   fast    setup 174.6 ps, hold 5.2 ps

The ECO stage then read setup +4.1 ps and hold +5.2 ps. The sign-off checks that were run read:

::

    FAIL  electrical   13 of 14 items passed, 475 s
            fail pending/slew/*: nothing fails under the pending row ldpc_engine:electrical:slew/*: remove the row
    FAIL  slack        35 of 36 items passed, 482 s
            fail setup/func/SS: -0.000398 ns (at least 0), llr_data[11] to llr_data_q[11]_reg/D
    PASS  routing      6 of 6 items passed, 970 s

No data slew pin is over the limit, so only the pending row of run *closure 2*'s layout fails the electrical
check. The routing check passes on the wires that the stage kept. The setup miss runs from the input port
through two hold buffers that the first stage added (``hold43358`` and ``hold38509``); this stage did not touch
that path. The ECO stage read it 4.5 ps better than sign-off does, against its 5 ps margin.

The engine of this trial comes from a six-thread route and was not signed off in full. DRC, LVS and the other
checks were not run, and no views were written. The stage is in the flow for the next build at both levels.
At the top it only copies the checkpoint when no net or hold path is near its limit.
