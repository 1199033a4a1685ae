Top, fourth routed layout
=========================

The top rebuilt from the clock-tree stage on the placement of run *cluster route 3* (flow of commit
824adbd, ``make eco`` then ``make gds route_report DESIGN=ldpc_cluster FLOW_THREADS=8 -o
engine-views``), with three changes:

- each register line of the trunk is a chain of BUFx4 buffers laid straight from the register hub
  to its group's tap, with segments of at most 50 um, instead of BUFx12f segments of about 105 um
  folded back on themselves (design review C4);
- global routing repairs the top with a slew margin of 25% (10% before) and a longest net of
  120 um;
- the ECO stage slows cells on the data paths of hold misses to another flavour of the same cell,
  where the setup slack through them leaves room (flops keep theirs).

The trunk
---------

The nine register lines came out at 12 to 18 stages of 1.9 to 33.8 um, 192 trunk buffers in all
(132 before). A stage of BUFx4 costs about 22 ps of its own and 0.4 ps per um of segment at aged
SS. Every group ended within 1.3 ps of the engines' registers at SS, as before. At FF the groups
now arrive 30 to 41 ps before the engines' registers (20 to 32 ps after them before): the lines'
delay is mostly the buffers', which gains more at FF than the engine lines' wire does. The spread
between groups at FF is 10.7 ps on the estimate (11.4 ps before).

In the routed SPEF the 132 line nets carry 238 fF, 52 fF of it coupling; the worst segment has
2.7 fF of coupling in 3.3 fF, where the folded lines had one with 26 fF in 30 fF.

Figures
-------

=============================== ============================== ===================================
stage                           setup WNS / TNS                hold WNS
=============================== ============================== ===================================
clock tree, after repair        +9.7 ps / 0                    +28.5 ps
global route, before repair     -48.3 ps / -613.9 ps           +20.6 ps
global route, after repair      -1.2 ps / -2.2 ps              +33.3 ps
routed, before the ECO stage    -9.5 ps / -20.6 ps             +26.9 ps
after the ECO stage             +5.2 ps / 0                    +26.9 ps
=============================== ============================== ===================================

The routed figures are the flow's, with one SPEF read into each corner; run *cluster route 3* read
hold -19.8 ps at the same point. The ECO stage swapped 16 cells (10 for setup, 6 slew drivers) and
found no hold path under its 4 ps margin. Global routing's repair put 1,648 buffers on 918 nets and
resized 343 cells; its hold repair resized 44 cells. Detailed routing took 1 h 0 min at eight
threads (peak 8.5 GB) and ended with no violation, 340,401 um of wire and 242,948 vias; the
antenna and route DRC reports are empty. Six pins stay over the 90 ps data slew in the flow's
reading (62 before), the worst ``place18424/A`` at 121 ps and ``scan_out[81]`` at 114 ps.

Project checks on the final database: the layout check passed 66 of 66 items (SLVT 1,430 of 22,846
cells, 6.3%). The clock wire below M6 failed: 645.8 um of 7,134.6 um above the leaf buffers, 9.05%
against 5%. The wire below M6 is about what it was (659.6 um), but the folded lines' 6.8 mm on M6
and M7 are gone, so its share doubled. Of the 645.8 um, the register trees' inner nets hold 298 um,
the register lines 105 um (5.6% of theirs), the engine lines 104 um (64.5 um on one segment into
``u_engine5``) and ``fab_clk``'s tree 68 um.

The ECO stage's hold swaps were tried first on the routed third layout (in a copy of its build
folder): they took the flow's hold from -19.8 to -9.3 ps in 100 swaps with setup unchanged at
+11.5 ps. A first form that also slowed the launching flops reached -1.1 ps, but the timer's
incremental update then read a setup slack of -1,356 ps, which a full update of the same swaps
read as +3.8 ps (a flop swapped to RVT had a longer setup time at its own input), so flops keep
their flavour and the stage ends with a full update.

.. image:: cluster_route_4.png

The routed top: the register lines now sit as short chains in the spine round the hub.
