Engine ECO 4, trial: a wider selection margin in the post-route repair stage
============================================================================

The engine of run *engine signoff 9* kept 3 data pins over the 90 ps slew limit at FF (``place27684/A`` at
91.1 ps, ``_76570_/B`` and ``_76857_/A``). All three are sinks of one 26-sink net, ``net27674``, driven by a
``BUFx10_ASAP7_75t_SL``. The post-route repair stage had not touched it, since it chose only nets with a pin
within 5 ps of the limit, and the full route after the repair made the net longer. Its driver is SLVT
already, so the ECO stage's flavour swaps could not help either.

The stage was run again on a copy of that engine's ``8_route.odb`` (``build/eco_eng4``, six threads) with data
nets chosen within 15 ps of the limit, followed by the ECO and final stages. Sign-off's timing checks
(``--only lock,corners,parasitics,slack,clocks,electrical``) then read the result.

=========================================== ========================== ==========================
figure                                      run *engine signoff 9*     this trial
=========================================== ========================== ==========================
nets repaired (rounds 1 and 2)              30 and 0                   283 and 63
cells added and resized                     50 and 11                  395 and 59
router violations after the full route      0                          0
stage's own count after routing, SS / FF    8 / 4 pins over 90 ps      0 / 0
sign-off's data slew, pins over 90 ps       3 at FF                    none; worst 83.2 ps at SS, 76.5 ps at FF
setup, worst                                +6.1 ps                    +5.4 ps
hold, worst                                 +8.2 ps                    +7.1 ps
clock checks                                10 of 10                   10 of 10
=========================================== ========================== ==========================

The stage took 48 minutes at six threads (about 30 at eight threads before). Electrical failed only because the pending slew row had nothing left
under it. The margin is in the chain from the commit after the release run. Not run on this layout:
routing, DRC, LVS, IR, power, the layout check, the clock-layer share and flat timing; the 395 added cells
raise the utilization, whose figure was not measured here.
