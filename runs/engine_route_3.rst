Engine, third layout: its own clock tree and each bank's own registers
======================================================================

``make route`` and then ``make gds route_report abstract`` (``DESIGN=ldpc_engine``, eight threads) from an
empty engine folder, in a clean checkout of commits 074754a and 48b5980, whose engine flow is the same. What
changed since run *engine route 2*:

- synthesis keeps each bank's address and write-data registers, which opt_merge had folded into one copy for
  all ten macros (8,927 registers, 1,064 more);
- the floorplan holds the outline fixed at RTL freeze instead of sizing it from the cell area;
- the clock tree is the engine's own (``flow/clock_ldpc_engine.tcl``, run *engine cts 2*): 720 copies of the
  twelve clock gates beside groups of at most 16 registers, 9 leaf buffers, and 79, 20, 5 and 1 SLVT buffers
  above them;
- CTS repairs slew before timing, and global route repairs slew, load and setup in up to three rounds after
  its routes are redone.

Global route took four tries, each stopped and its cause fixed before the next:

=================================================== ==================================================
try                                                 result
=================================================== ==================================================
wide rule (0.12 um on M5) on the pin's net          overflow 61, all in one column of gcells down the
                                                    engine's axis, 99 tracks of demand against 11
double spacing instead; rounds route every net      -123.4 ps after repair: a 40 fF net with 523 ps of
                                                    slew, made long by the last full route
rounds route only repaired nets (incremental)       the second round's incremental route ended in
                                                    congestion, GRT-0116
an incremental round that fails routes all anew     -22.3 ps setup, -3.7 ps hold, 129 slew pins over
=================================================== ==================================================

The last try was routed on. Detailed route ended with no violation (569,469 um of wire, 819,241 vias). The
ECO stage took setup from -20.1 to +6.1 ps with 58 flavour swaps and left hold at -4.9 ps and 143 slew pins
over at SS; the engine's ECO stage has no hold step.

================================ ===================== =====================
figure                           engine route 2        engine route 3
================================ ===================== =====================
registers                        7,863                 8,927
cell area                        9,214 um2             9,840 um2
utilization                      45.69%                48.79% (window 45-47%)
layout check                     all items             116 of 117
clock wire below M5              13.09%                8.95% (470.0 of 5,253.0 um)
wire, vias                       539,940 um            569,469 um, 819,241
================================ ===================== =====================

The layout check fails only on utilization, which the outline's goal now decides. The sign-off of this
layout is run *engine signoff 8*.

.. image:: engine_route_3.png
