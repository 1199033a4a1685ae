Top, sixth layout: the grid stage
=================================

The routed top of run *cluster route 4* with the new grid stage (``flow/grid_ldpc_cluster.tcl``)
between detailed routing and the ECO stage, then the ECO stage with the trunk balance of run
*cluster route 5* (``make grid``, then ``make gds route_report`` and the bump map, at eight
threads). The stage rebuilds the power grid as grid H of run *cluster grid 1*: M7 rails every
1.35 um over each engine in a macro grid, centred on the engine, and the M8/M9 mesh at 2.0 um
straps every 3 um; M1 to M7 elsewhere as the pdn stage built them.

Grid stage
----------

``flow/grid_nets.py`` listed the 63 signal nets with M7 wire over the engines (9 of them clock
nets: three register-line segments and six register-tree nets of dec_clk_regs2, 4, 5 and 6, which
run in the channels beside the engines). The stage took their wires off, routed them again
incrementally, and ran the detailed router over the whole top: its first pass found 221
violations, and 54 passes later none were left (43.8 min at eight threads, peak 15.0 GB). The
antenna and route DRC reports are empty. Wire 340,426 um (340,401 before), of it 3,561 um on M7
(3,659 before); 243,038 vias (242,948).

The first form of the stage removed the old grid's special wires but not its M9 pins, and pdngen
then laid only 35 of the 273 new M9 straps, those that the old pins of the other net did not
cross; ``check_power_grid`` passed on it, and the bump map's generator stopped on it (no M9 strap
on VDD). The stage now removes the pins too. On this build the fix was made by a one-off step on
the stage's checkpoint, the stage's own grid commands with the pins removed first
(``grid_patch.log`` in the build folder): M1 to M8 came out as before (M7 365 and 364 straps, M8 86
and 86 by net), M9 now has 136 VDD and 137 VSS straps, each a pin, as in the estimate's grid H.
The detailed router routes signals up to M7 only and saw the same shapes on M1 to M7 in both
forms, so the committed stage is expected to give the same wires; the stage's stamp was rewritten
by hand and a clean build has not yet been compared with this one.

ECO stage
---------

With the trunk balance as in run *cluster route 5*: the engine pins at 229.1 to 232.5 ps at aged
SS (199.6 to 231.3 ps before), regs0 raised by 53.7 ps, 36 swaps in all; the flow's setup +8.1 ps
with 80 ps of uncertainty at the engine pins, hold +27.8 ps.

.. image:: cluster_route_6.png

The routed sixth layout (the picture shows the signal wiring, not the grid).
