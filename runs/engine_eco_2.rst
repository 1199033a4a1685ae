Engine ECO 2, trial: slew repair by buffers on the routed engine
================================================================

The ECO stage swaps flavours only, and most drivers left over the slew limits are SLVT already (run
*engine signoff 5*: 75 pins over the 90 ps data slew at SS, 15 register clock pins over 60 ps at TT). A new
stage, ``flow/eco_slew.tcl`` (``make eco_slew``), repairs those nets on the routed database with buffers
and larger drivers, and sends only the changed nets back to the routers. It was tried on a copy of the
engine's 9_eco.odb of run *engine signoff 5*, at four threads.

The incremental global route has to run with ``-allow_congestion``: without it, an overflow makes the
router take the wires off every net through the congested cells, which is likely how an earlier attempt
came to reroute the whole engine. ``repair_design`` could not be used, since it put estimates in place of
the extracted parasitics of untouched nets, so the stage repairs one net at a time, locks every unchanged
cell around ``detailed_placement`` and checks that none moved.

Before detailed routing, with the repaired nets on placement estimates and every other net extracted:

================================ ============================== ==============================
figure                           before                         after repair, before routing
================================ ============================== ==============================
pins over 90 ps, SS / TT / FF    75 / 33 / 39, ``scan_out[3]``   0 / 0 / 0
                                 169.7 ps at SS
clock pins over 60 ps at TT      15 registers and 5 memory       none, worst 48.8 ps
                                 pins, worst 99.0 ps
setup / hold at SS               +5.2 / +29.9 ps                 +5.0 / +27.8 ps
setup / hold at FF               +145.3 / +0.2 ps                +158.3 / +0.2 ps
================================ ============================== ==============================

FF hold reads +0.2 ps here against sign-off's +9.1 ps, because this session applies the aged SS derate at
every corner. The repair added 83 buffers (59 SLVT) and resized 15 cells (5 leaf clock buffers), and 175
nets lost their wires. It took about 10 minutes and 4.3 GB to the detailed route.

The detailed route was not finished. Its first passes cover the whole die even with 175 nets to route,
and every trial passed 12 GB within the first pass and was stopped (4 and 2 threads, larger clips, a third
of the nets hidden); the full route of the engine peaks near 22 GB. Router violations, routed wire, routed
slew and timing are therefore not measured, and the stage's retry on DRT-1231 has never run. 

A full run of the stage at eight threads, with the machine otherwise idle (44 GB free), repeated the repair
figures above exactly and then stopped at the start of the detailed route, before its first pass::

    Error: checkConnectivity break, net llr_data[0]

The router's connectivity check found breaks in the kept wiring of 9,845 nets (the first ``_00016_``), far
more than the 175 nets whose wires the stage removed, so the routed database as the stage hands it over is
not one the router accepts. The cause has not been found. The stage is not part of the chain.
