Cluster trunk 1, trial: the dec_clk trunk on a wide rule assigned after global routing
======================================================================================

The trunk reaches the engine clock pins 227.3 to 230.5 ps after the port at aged SS (flat, run *cluster
signoff 6*), against the top's 200 ps share. The farthest engine pin is 348.4 um from the hub, and the
shortest path from the port to it is about 470 um, so only a faster wire can shorten the trunk. A wide rule
assigned before global routing stopped the router with ``GRT-0228`` (run *cluster grid 2*). This trial assigns
it after global routing, so that only the detailed router sees it.

On a copy of the top's ``7_global_route.odb`` of run *cluster route 9* (``build/ndr_top``, three threads), the
34 nets of the trunk's root, hub and engine lines, up to the end buffer beside each engine, took a rule of
0.16 um width and 0.072 um spacing on M6 and M7 (``create_ndr`` and ``assign_ndr``, one of the kit's widths in
the layers' width table). The last net into each engine pin kept the default rule. Then the route stage's own
``detailed_route`` ran. It ended with no violation after 50 passes, in 34 minutes and 9.7 GB.

Late arrival at each engine clock pin at SS, on each routed database extracted the same way, before the ECO
stage balances the lines (the flow's figures, which count the port's driving cell):

============ ===================== =====================
engine       cluster route 9       wide trunk
============ ===================== =====================
u_engine0    211.6 ps              207.2 ps
u_engine1    208.5 ps              204.7 ps
u_engine2    217.7 ps              213.9 ps
u_engine3    233.9 ps              206.9 ps
u_engine4    218.9 ps              207.4 ps
u_engine5    224.1 ps              220.4 ps
u_engine6    249.0 ps              212.2 ps
u_engine7    204.4 ps              199.4 ps
latest       249.0 ps              220.4 ps
============ ===================== =====================

The ECO stage slows every line to the latest, so the trunk would come out near 220 ps instead of 249 ps.
Most of the gain is on the two lines whose default-width routes had detoured (``u_engine6`` and
``u_engine3``); the straight lines gained only 4 to 5 ps. The clock wire below M6 rose from 8.39% to 11.72%
(840.9 of 7,176.4 um, ``scripts/clock_layers.py``), since the global routes were made for default-width wire
and the detailed router took parts of the wide lines down to M4 and M5 (73.9 um of ``dec_clk_u_engine3_1``).

Not decided: the rule needs global routes that stay on M6 and M7 for those nets before it can go into the
chain. The trial is not part of the release run, and timing and sign-off were not run on it.
