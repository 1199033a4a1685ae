Engine eco 5: repeaters every 20 um on the nets that end on a port
==================================================================

The engine of run *closure 2* failed sign-off on one port, ``scan_out[4]`` at 97.0 ps at SS against 90 ps.
Its last repeater, ``wire43954``, stood 47 um south of the pin on the north edge. The post-route repair stage
estimated that branch under the limit, but the router took it east on M6, north on M5 and back west on M4
along the die's edge, 84 um in all, and it read 102.5 ps after the stage's full route.

The stage now gives a repaired net that ends on a port a repeater every 20 um instead of every 50 um. To judge
it, the engine's build folder of run *closure 2* was copied with its stamps, and ``make final`` ran from the
post-route repair stage at six flow threads, beside the top's flow of run *closure 3*. Only the stage's script
differed.

================================== ============================== ==============================
figure                             run *closure 2*                this run
================================== ============================== ==============================
cells added by the stage           432                            445
``scan_out[4]`` at SS              97.0 ps (102.5 ps before ECO)  32.2 ps, last repeater 18.5 um
                                                                  of wire from the pin
data pins over 90 ps after route   1 at SS                        12 at SS, 8 at TT, 10 at FF
ECO stage: setup, hold             +3.8 ps, +5.1 ps               +4.1 ps, -0.4 ps (FF)
================================== ============================== ==============================

The port was mended, but the stage's full route moved another net. ``net25783``, a 32-sink net driven by
``place25794`` (BUFx10, SLVT) over 47.6 um, read 67.5 ps at SS before the repair, 74.1 ps in run *closure 2*
and 93.3 ps here, and nine of its pins stayed over the limit after the ECO stage::

    _084829_/A1                            90.00   95.90   -5.90 (VIOLATED)
    _085663_/A                             90.00   95.56   -5.56 (VIOLATED)
    _083389_/A1                            90.00   95.05   -5.05 (VIOLATED)

The stage leaves a net alone when it is more than 15 ps under the limit before its full route, and this one
was 22.5 ps under and gained 25.8 ps. The run was made at six threads, and the router's result depends on its
thread count, so it shows what the full route can do to a net and not what ``make signoff`` at eight threads
will give. The engine of this run was not signed off, and no view was written from it.

The 20 um spacing stays in the flow for the next build. The full route's effect on nets that the repair does
not touch is open: the stage reads slew again after that route but does not repair what it finds there.
