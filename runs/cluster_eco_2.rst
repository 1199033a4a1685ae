Cluster ECO 2, trial: the post-route repair stage in the top's chain
====================================================================

The top of run *cluster route 10* had 19 data pins over the 90 ps slew limit at SS in sign-off's timing
checks, the worst ``wire27042/A`` at 143.2 ps. Its input net runs 125.8 um on M2 from ``rebuffer21554`` (a
BUFx12f), where global route's repair had estimated it under the limit, and most of the rest are
``scan_out`` ports and scan-enable pins of ``u_collect`` registers. The post-route repair stage
(``flow/eco_slew.tcl``, as in the engine's chain) was run on a copy of that top's ``8_route.odb``
(``build/eco_top2``, four threads, the engine views of run *engine signoff 9*), followed by the ECO stage and
the final stage, and sign-off's timing checks (``--only lock,corners,parasitics,slack,clocks,electrical``)
read the result.

The stage found 59 pins over 90 ps at slow in its own extraction and repaired 18 nets and then 5 (17 cells
added, 5 resized, none moved). Every signal net was routed again on its guides with no violation left, in
46 minutes at four threads. After routing, its own count was one pin, ``scan_out[55]`` at 91.0 ps. The ECO
stage then left that pin alone, because its slew swaps looked for a driver only behind a cell's pin and
skipped ports.

``flow/eco.tcl`` now takes the driver of a port's net for a port over the limit. Rerun on the same
``9_slew.odb`` (``build/eco_top3``), it swapped the port's driver ``place16929`` from ``BUFx5_ASAP7_75t_L`` to
its SLVT flavour, and the final stage wrote the layout again. The swap changes no wire.

======================================= ======================== ======================== ========================
sign-off's timing checks                run *cluster route 10*   with the stage           and the port swap
======================================= ======================== ======================== ========================
data pins over 90 ps, SS / TT / FF      19 / 3 / 1               1 / 0 / 0                0 / 0 / 0
worst data slew at SS                   143.2 ps                 91.05 ps                 89.98 ps
setup, worst mode and corner            +16.4 ps                 +14.0 ps                 +14.0 ps
hold, worst mode and corner             +17.9 ps                 +17.9 ps                 +17.9 ps
clock checks                            16 of 16                 16 of 16                 16 of 16
======================================= ======================== ======================== ========================

With the port swap, electrical failed only because the pending slew row had nothing left under it. The
margin is thin: the worst pin, ``scan_out[59]``, is 0.02 ps under the limit at SS. The
ECO stage's trunk balance read the same lines as before the stage (``u_engine6`` at 251.5 ps at SS), so the
trunk is unchanged.

Both changes are in the chain from the commit after the release run: ``make`` runs the post-route repair
stage at both levels, and the ECO stage reads its output. Not checked on this layout: routing, DRC, LVS,
antennas, IR, the layout check, the clock-layer share and flat timing, since only the timing checks ran.
