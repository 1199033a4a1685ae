Top, power grid estimates 1
===========================

Estimates of the top's static drop on candidate power grids (``scripts/ir_whatif.tcl``), to choose
the grid of the grid stage before building it. Each grid was built by pdngen on the top's floorplan
(the pdn stage's script with the changed strap settings below), its bump map generated from it by
``flow/bumps_ldpc_cluster.tcl``, and the drop solved by OpenROAD's ``analyze_power_grid`` with each
engine drawing 107 mW (run *engine signoff 2* and *engine signoff 3*), the top's own cells nothing
(about 1% of the cluster's power), and the layers' resistances of sign-off's IR run of the third
layout. This is an estimate, not sign-off; on the pdn stage's grid it read sign-off's own figures.

================ ========================================== ====================== ======= =======
grid             M7 (0.544 um straps)                       M8 and M9              VDD %   VSS %
================ ========================================== ====================== ======= =======
pdn stage        a rail every 5.4 um (each net every 10.8)  1.6 um, every 4 um     2.42    2.82
A                every 2.7 um, centred on the engines       1.6 um, every 4 um     1.59    1.98
E                every 1.35 um, centred on the engines      1.6 um, every 4 um     1.24    1.66
G                every 2.7 um, centred on the engines       2.0 um, every 3 um     1.46    1.59
F                every 1.35 um, centred on the engines      2.0 um, every 3 um     1.08    1.24
H (chosen)       every 1.35 um over the engines only        2.0 um, every 3 um     1.06    1.28
B2, C2 (barred)  every 2.7 and 1.35 um                      1.6 um, every 2 um     1.15,   1.38,
                                                                                   0.77    1.04
================ ========================================== ====================== ======= =======

Sign-off read 2.42% and 2.82% on the pdn stage's grid (run *cluster signoff 2*), and so did the
estimate. Sign-off's solver draws each engine strap's current at the strap's node nearest the
engine's centre, so the distance from there to the top's nearest M7 rail of the same net counts:
with a rail of each net every 10.8 um the nearer rail was up to 5.4 um away, and VSS read 2.5 to
2.8% at ``u_engine0`` to ``u_engine3`` and ``u_engine7`` (rails 3.8 to 4.2 um from the centre)
against 2.06% at ``u_engine6``, whose VSS rail passed 0.6 um from its centre. Denser M7 with the engines' centres midway between a VSS and a VDD rail
took most of it; the mesh took the rest. The kit allows M8 and M9 straps of at most 2.0 um, and its
deck wants 1.0 um between long edges, so the densest mesh is 2.0 um straps with 1.0 um between
them; grids B2 and C2 (0.4 um apart) break that rule and were estimates only.

Grid H puts the dense M7 in a macro grid over each engine, where pdngen then keeps the core's M7
off, and leaves the core's M7 in the spine and the channels as it was; only the signal nets with M7
wire over the engines (63 of the top's nets) cross its new rails. Per engine (VDD / VSS %)::

    grid H   u_engine0 1.05/0.99  u_engine1 1.06/0.99  u_engine2 0.67/1.07  u_engine3 0.67/1.06
             u_engine4 0.68/1.28  u_engine5 0.68/1.26  u_engine6 0.66/1.05  u_engine7 0.73/1.01

The grid stage (``flow/grid_ldpc_cluster.tcl``) builds grid H on the routed top.
