Closure 6: the engine's tree top pulled in, clock nets kept on their layers
============================================================================

Run *closure 5* routed the engine with a tree whose root's northern branch detoured and read 89.1 ps of slew at
aged SS, and whose post-route repair then buffered two clock nets on some branches only. This run is
``make signoff-engine-build`` in run *closure 5*'s build folder, in a worktree on the RTL of commit cd7526b, at
eight flow threads. Synthesis to placement were kept from run *closure 5*, whose inputs had not changed; every
stage from the clock tree on ran again.

Changes
-------

- The root's four taps move a quarter of the way toward the root (commit 2df1ee4; run *tree trial 1* compared
  this with the tree as built and with repeaters halfway to every tap).
- The post-route repair stage steps a clock net's driver up one size before any buffer goes on that net
  (commit 9f0d4d8).
- The engine's global-route repair rounds route incrementally with ``-allow_congestion`` (commit 65ee2f7), after
  the two tries below.

First try
---------

With the first two changes, the clock tree stage read the same tree as run *tree trial 1*'s *pulled* variant
(setup skew 105.56 ps on the stage's report before repair, as there), and its repair left setup at +2.3 ps and
hold at +12.9 ps on placement parasitics. The global route's three repair rounds routed only the nets that
repair had touched, and all three ran through. After them the stage read setup +5.7 ps and hold -27.4 ps, and
``clktree_3_3/A``, the root's northern tap, at 95.7 ps of slew at SS. The root's clock net had 104.3 of its
206.3 um of guides on M1 to M4, although no cell on it had moved or changed: the incremental route's congestion
passes had torn it up and routed it again off its clock layers. The project's clock-layer script read the
guides of the clock wire above the leaf cells 7.21% below M5 (``scripts/clock_layers.py --guides``), against
2.20% on the trial's full route of the same tree before repair.

The detailed route was stopped ten minutes in. Every net of that global route's database, routed anew at four
threads with nothing else changed, read 2.74% below M5, but setup -30.4 ps and data slews up to 426 ps at SS,
since no repair followed the new routes.

Second try
----------

The repair rounds routed every net anew (commit fdedc4e), as the top's do and as run *closure 5*'s last two
rounds had after its incremental route failed. The three rounds found 117, 85 and 40 slew and load misses, with
no overflow after each route, but the last route left nets of 35 um between their pins on guides of about
400 um: ``net27753`` read 693 ps of slew at SS, and the stage ended at setup -192.8 ps (TNS -19,266.9 ps) and
hold -22.0 ps. The detailed route was stopped at its start.

Third try
---------

The rounds route incrementally again, with ``-allow_congestion``, so that the router routes the nets that repair
touched and does not tear up the others (commit 65ee2f7). The run restarted from the global route.

The rounds found 117, 100 and 54 slew and load misses and ran through, and the stage ended at setup +2.4 ps and
hold -22.9 ps, with only four port nets (``scan_out[3]`` the worst at 280.2 ps) over the data slew limit at SS and
no clock pin among them. The flag did not keep every clock net on its layers. The root's net had 41.8 of its
179.2 um of guides on M1 to M4 (104.3 of 206.3 um in the first try), but two second-level nets, ``dec_clk_2_11``
and ``dec_clk_2_8``, whose cells had not moved, came out with 98.6 and 70.7 um of guides below M5, and the
guides of the clock wire above the leaf cells lay 6.23% below M5 (``scripts/clock_layers.py --guides``).

A stage that keeps every clock net's guides from the full route before the rounds and puts them back after the
rounds on each clock net whose cells have not moved was tried at six threads, on this run's tree-stage
database. Its first round stopped in the resizer's own incremental route with GRT-0228 (an edge usage of
65535), so it is not in the flow.

Routed
------

The detailed route of the third try ended with no violation (612,466 um of wire). The same script as in run
*closure 5*'s record, on an extraction of the detailed route made the flow's way, before any post-route stage,
reads at aged SS:

=================================== ================== ================== ==================
figure, detailed route              run *closure 4*    run *closure 5*    run *closure 6*
=================================== ================== ================== ==================
insertion, latest sink              319.3 ps           297.3 ps           294.0 ps
skew (worst pair, CRPR)             107.7 ps           95.5 ps            99.3 ps
engine share of insertion           313.5 ps           291.3 ps           288.0 ps
setup, hold (SS)                    -4.8 ps, -13.2 ps  -30.2 ps, +16.2 ps -10.3 ps, +0.4 ps
clock wire below M5 (routed)        15.96%             11.07%             14.92%
=================================== ================== ================== ==================

The project's clock-layer script reads 827.6 of 5,546.2 um of the clock wire above the leaf cells below M5; the
two second-level nets that the global route's rounds moved off their layers hold 171.6 um of it
(``dec_clk_2_11`` 99.5 um, ``dec_clk_2_8`` 72.1 um) and the root's net 27.7 um. The worst skew pair is again a
register behind two gates (``u_vn_unit.g_parked[4].stored[169]_reg``, the latest) and ``phase[2]_reg``. Skew
passes by 0.7 ps on this estimate; the flat check on a finished layout has not run.

The post-route repair stage then read no register or memory clock pin over 60 ps at TT (worst 44.7 ps), took
two first-level clock nets into its first round and stepped their drivers from ``BUFx8`` to ``BUFx12f``, and put
no buffer on a clock net; its second round had no clock net. The stage was stopped at the landing, in its
repair, since the global route is to run again.

.. image:: closure_6_engine.png

The detailed route of the third try, before the post-route stages.

Not run
-------

The post-route stages, the ECO and final stages, the GDS, the views, both sign-offs, the top's flow and
``make checks`` did not run on this run's layout. The README's table and signoff/pending still give run
*closure 4*. A global route that keeps the clock nets on their layers through the repair rounds is the next
step: routed in full, the clock nets stay on their layers, but new long data routes follow; routed
incrementally, clock nets that cross congestion are routed again below their layers.
