Closure 8: the engine without gates behind gates, with smaller hold buffers
===========================================================================

This run is ``make signoff-engine-build`` of the engine from its synthesis, at eight flow threads, on the
RTL of commit 616f5b2 and the flow of commit 5074724 and later. Against run *closure 7* it changes:

- the RTL: the parked entries' gates in ``vn_unit`` and the feed and operand gates in ``cn_unit`` take
  ``dec_clk`` with the datapath gate's enable ANDed into their own, so that no gate stands behind another;
- hold repair with ``HB4xp67``, then ``HB2xp67``, then ``HB1xp67`` (run *area trials*, trial 3);
- the clock nets' guides lifted onto M5 and M6 before the detailed route (run *closure 7*);
- a repair round of the global route that ends in a router error keeps its changes and routes every net
  anew.

The synthesized netlist came from an identical run of the same inputs in a trial folder, since synthesis does
not depend on the thread count.

Placement and tree
------------------

Synthesis mapped the engine into 55,496 cells (21,409.4 um2 with the macros) against 58,026 (21,681.7 um2)
for the RTL before, with the same 9,659 flip-flops and 22 clock gates. ABC built the normalize subtractor as
a slower chain, and the worst register-to-register slack at synthesis, with ideal clocks and no wires, fell
from +295.4 to +210.7 ps. At placement two trial folders at four threads compared this RTL with an
equivalent form of the entry gates' enable (``rst || (datapath_enable && push && ...)``):

=================================== ================== ================== ==================
placement                           run *closure 6*    this RTL           the other form
=================================== ================== ================== ==================
standard cells um2 (utilization)    9,123.8 (45.24%)   8,833.6 (43.80%)   9,022.6 (44.74%)
setup (SS)                          +55.5 ps           +14.3 ps           +17.1 ps
=================================== ================== ================== ==================

This RTL was kept, and this run's own placement at eight threads read the same figures. The tree stage then made 717 gate copies (899 in run *closure 6*) and read:

=================================== ================== ==================
tree stage                          run *closure 6*    run *closure 8*
=================================== ================== ==================
standard cells um2 (utilization)    10,138.2 (50.27%)  9,668.1 (47.94%)
hold cells                          657.6 um2          531.6 um2 (7,716)
setup, hold (SS, FF)                +2.3 ps, +12.9 ps  +13.4 ps, +12.9 ps
setup skew, the stage's estimate    105.30 ps          92.43 ps
=================================== ================== ==================

Global route
------------

The first try stopped in its first repair round, inside the resizer's own route of its changes, with an edge
usage of 65535 (GRT-0228)::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (157, 68) usage=65535 limit=3300

The repair round was then made to keep the resizer's changes after such an error and route every net anew
(commits b3a9016 and f458ba5). In the second try the round caught the same error at the same point::

    global route: round 1, repair_timing ended with GRT-0228

but the incremental route's end, called after it, aborted on an assertion in the router
(``std::vector<grt::GPoint3D>`` index out of range, signal 6). The stage now leaves the incremental route
unended after such an error and routes every net anew. In the third try round 1 caught the error again, every
net was routed anew, and rounds 2 and 3 found 31 and 49 slew and load misses::

    global route: clock guides of the first route put back on 863 nets, 2 kept their own

The stage ended at setup +3.0 ps and hold +0.5 ps on the rounds' own routes, with ``scan_out[5]`` at 256.9 ps
and a dozen other pins up to 120 ps over the data slew limit at SS, which the post-route repair stages are
for. With the gates behind gates gone, 114 clock nets lie above the leaf cells (284 in run *closure 7*), and
their guides lay 0.92% below M5 before the detailed route's lift.

Not run
-------

The detailed route, the post-route stages, the ECO and final stages, the views, both
sign-offs, the top's flow and ``make checks`` did not run on the current RTL and flow. The engine's clock
figures on this RTL are the tree stage's estimate above; the flat skew, share and clock-layer figures wait for
the routed engine.
