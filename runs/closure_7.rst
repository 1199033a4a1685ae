Closure 7: clock guides put back after the global route's repair rounds
=======================================================================

Run *closure 6* left two second-level clock nets and the root's net partly below M5, because the global
route's incremental repair rounds had torn them up and routed them again off their layers. This run is
``make signoff-engine-build`` in run *closure 6*'s build folder at eight flow threads, on the flow of commit
31d3952, which keeps every clock net's guides from the full route that repair is judged on and puts them
back after the rounds on each clock net whose pins have not moved. Every stage before the global route was
kept from run *closure 6*. The build was stopped after the detailed route, since run *closure 8* takes the
layout on with the RTL and hold changes below.

Global route
------------

The rounds ran as in run *closure 6*'s third try and ended at the same figures on their own routes (setup
+2.4 ps, hold -22.9 ps, four ``scan_out`` port nets over the data slew limit). Then::

    global route: clock guides of the first route put back on 1016 nets, 8 kept their own

The eight nets kept their own guides because a cell on them had moved in the rounds' legalization
(``dec_clk_1_56``, ``dec_clk_1_76``, ``dec_clk_1_90`` and five gate output nets). The guides of the clock
wire above the leaf cells lay 2.74% below M5 (``scripts/clock_layers.py --guides`` counts), against 6.23% in
run *closure 6*; ``dec_clk_2_11``, ``dec_clk_2_8`` and the root's net had none below M5.

Routed
------

The detailed route ended with no violation. On an extraction of it, made the flow's way, at aged SS:

=================================== ================== ================== ==================
figure, detailed route              run *closure 5*    run *closure 6*    run *closure 7*
=================================== ================== ================== ==================
insertion, latest sink              297.3 ps           294.0 ps           279.3 ps
skew (worst pair, CRPR)             95.5 ps            99.3 ps            83.5 ps
engine share of insertion           291.3 ps           288.0 ps           273.2 ps
setup, hold (SS)                    -30.2 ps, +16.2 ps -10.3 ps, +0.4 ps  -6.7 ps, +7.1 ps
clock wire below M5 (routed)        11.07%             14.92%             12.28%
=================================== ================== ================== ==================

The worst pair is still a register behind two gates (``u_vn_unit.g_parked[0].stored[148]_reg``, the
latest) and ``phase[2]_reg``. Of the 673.5 um of clock wire below M5, 206.2 um lie on the 168 short nets
from a gate copy to the copy of the gate behind it, and 340.9 um on the first-level nets that feed gate
copies. Ten of those first-level nets already had runs on M2 to M4 in the global router's full route, with
horizontal runs on M4 and none on M6, which the router does only on clock nets that it takes for leaf nets:
it keeps a clock net to the clock layers only when no load is a register clock pin, so it reads a clock
gate's clock pin as one. Run *closure 8* removes the gates behind gates in the RTL.

Lifted guides
-------------

The detailed route ran once more, at seven threads, on this run's global route with the guides of the
clock nets above the leaf cells moved onto M5 and M6 where the global router had left them below (commit
b0b7544)::

    detail route: guides of 23 clock nets, 172.7 um, moved onto M5-M6

It ended with no violation and 612,743 um of wire. The first-level nets' wire below M5 fell from 340.9 to
242.6 um, most of what is left being the stubs to the pins:

=================================== ================== ==================
figure, detailed route              as routed          lifted guides
=================================== ================== ==================
insertion, latest sink              279.3 ps           278.3 ps
skew (worst pair, CRPR)             83.5 ps            82.2 ps
engine share of insertion           273.2 ps           272.3 ps
setup, hold (SS)                    -6.7 ps, +7.1 ps   -3.9 ps, +7.4 ps
clock wire below M5 (routed)        12.28%             10.51%
=================================== ================== ==================

Not run
-------

The post-route stages, the ECO and final stages, the views and both sign-offs did not run on this layout.
