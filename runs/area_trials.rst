Area trials: where the engine's placed area goes
================================================

The engine's utilization rose from 48.85% (run *closure 1*) to about 51% with the unload's registers. These
trials read run *closure 6*'s databases and ran single stages again from copies of its checkpoints at three
threads, to find what the flow can give back without touching the outline, limits or constraints.

Breakdown
---------

On run *closure 6*'s detailed route (standard cells 10,281.7 um2 over 20,168 um2 of core less macros, 50.98%):

====================================== ============ ========
cells                                  um2          count
====================================== ============ ========
logic                                  3,964        36,996
flip-flops                             3,521        9,659
placement's buffers                    1,245        13,865
hold buffers (``HB4xp67``)             661          6,478
inverters and synthesis buffers        348          7,604
clock gate copies                      281          899
global route repair buffers            154          1,368
====================================== ============ ========

Timing-driven global placement makes the placement's buffers, and the slew limit needs them: taking them
out (area trials 1, 2 and 4) brought back up to twice as many from the slew repair and setup of -123 to
-276 ps. The hold buffers are set at the tree stage with a 15 ps margin at FF. 5,086 of the 6,998 endpoints
under it were scan inputs, most short by less than 13 ps, and 1,490 were memory inputs, whose view asks
50 ps of hold. Given every hold buffer size, the resizer took ``HB4xp67`` (36 ps, 0.102 um2) nearly every
time, where ``HB1xp67`` gives 13 ps for 0.058 um2.

Trials
------

============== ====================================================== ======= ================== ======== =======
trial          change                                                 stage   cells um2 (util)   setup    hold
============== ====================================================== ======= ================== ======== =======
baseline       run *closure 6*                                        tree    10,138.2 (50.27%)  +2.3     +12.9
area trial 3   hold repair in three passes, ``HB4``, ``HB2``, ``HB1`` tree    10,017.9 (49.67%)  +13.6    +13.0
area trial 5   trial 3 and gate groups of 24                          tree    9,934.7 (49.26%)   +10.1    +11.1
area trial 6   trial 3 with a hold margin of 10 ps                    tree    hold cells -295    +10.4    +9.7
area trial 7a  placement density 0.70                                 place   9,057.8 (44.91%)   +43.8    n/a
============== ====================================================== ======= ================== ======== =======

Area trial 3 kept the skew of the stage's estimate (105.30 ps) and is in the flow (commit 5074724). Area
trial 5 took that skew to 119.77 ps and was dropped. The 10 ps hold margin and the denser placement were not
taken: run *closure 4* lost about 9 ps of hold between the flow's estimate and sign-off, and the denser
placement was not routed. No trial went past the tree stage.
