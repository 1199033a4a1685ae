Top, seventh layout: rebuilt on a clean machine
===============================================

The top rebuilt from an empty build folder with the flow of commit 6402bd4 (``make gds
route_report DESIGN=ldpc_cluster``, then the bump map, at eight threads), on the engine of run
*engine signoff 4*. It is the first layout of the top that the committed flow makes from its
floorplan in one pass: run *cluster route 4*, under run *cluster route 6*, had been routed from the
placement of run *cluster route 3*.

The layout is not byte-equal to run *cluster route 6* but close to it. Detailed routing ended with
no violation, 340,441 um of wire and 242,983 vias (route 4: 340,401 um and 242,948). The grid
stage listed its nets, removed the old grid with its M9 pins, built the new one, and its detailed
router went from 222 violations after the first pass to none after 44 passes (32 min at eight
threads, peak 18.0 GB): 340,448 um of wire and 243,089 vias (route 6: 340,426 um and 243,038), the
same course as the stopped rerun of the last session. The bump map generated from it (404 bumps)
is unchanged.

The ECO stage balanced the trunk as before: engine pins from 199.6 to 231.3 ps before to 229.0 to
232.5 ps at aged SS, regs0 raised by 54.0 ps, 36 swaps in all (6 of them for slew). After its
setup repair the flow's setup was +6.9 ps with 80 ps of uncertainty at the engine pins (route 6:
+8.1 ps) and +31.6 ps without it in the route report, hold +27.8 ps.

The layout check passed 66 of 66 items (SLVT 6.2%, 1,406 of 22,846 cells). The clock-layer
script read 694.7 um of 7,139.9 um of clock wire above the leaf buffers below M6, 9.73% against 5%
(9.68% in route 6).

.. image:: cluster_route_7.png

The picture: the eight engines as placed blocks (the north three mirrored), the spine between the
rows, and the notch at the north-east corner.
