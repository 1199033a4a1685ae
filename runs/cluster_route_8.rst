Top, eighth layout: the fixed dispatch, on another clean machine
================================================================

The top rebuilt from an empty build folder with the RTL of commit 11213ea, whose ``cw_dispatch`` takes the
iteration cap from the cycle that chooses the engine (``make gds route_report DESIGN=ldpc_cluster``, then the
bump map, at eight threads), on the engine of run *engine signoff 5*. The change adds six registers, and the
new synthesis gives a new placement, so this layout is not comparable cell for cell with run *cluster
route 7*. The whole build took 1 h 27 min.

Detailed routing ended with no violation, 342,133 um of wire and 241,756 vias (route 7: 340,441 um and
242,983). The grid stage's router went from 172 violations to none in 7 passes (17 min at eight threads,
peak 12.9 GB; route 7 took 44 passes and 32 min): 342,136 um of wire and 241,812 vias. The bump map
generated from it (404 bumps) is unchanged.

The ECO stage balanced the trunk: engine pins from 198.9 to 229.1 ps before to 227.0 to 230.3 ps at aged
SS (goal 229.2 ps), with 11 swaps on the engine lines and 9 on the register lines, and 44 swaps in all
(5 for slew). The flow's setup went from -14.7 ps to +6.6 ps with 80 ps of uncertainty at the engine pins,
and hold is +32.3 ps. The route report reads setup +7.9 ps (``u_collect.g_pair[3].buffered_beat[14]``)
and hold +20.8 ps (``engine_rst_n[7]_reg/SI``).

============================== ============ ============
figure                         route 7      route 8
============================== ============ ============
wire after the grid stage      340,448 um   342,136 um
grid stage passes              44           7
flow setup after the ECO       +6.9 ps      +6.6 ps
route report setup, hold       +31.6, +27.8 +7.9, +20.8
SLVT share (layout check)      6.2%         6.5%
clock wire below M6            9.73%        13.81%
============================== ============ ============

The layout check passed 66 of 66 items (SLVT 6.5%, 1,500 of 22,920 cells). The clock-layer script read
962.3 um of 6,970.7 um of clock wire above the leaf buffers below M6, 13.81% against 5%: 448.4 um on M4 and
282.3 um on M5, the most on the register trees' leaf-level nets (``clknet_2_1__leaf_dec_clk_regs5``,
75.6 um) and the engine line into ``u_engine5`` (64.5 um).

.. image:: cluster_route_8.png

The picture: the eight engines as placed blocks (the north three mirrored), the spine between the rows,
and the notch at the north-east corner.
