Integration notes
=================

The cluster is delivered as one hard block, ``ldpc_cluster``, for the SSD controller's chip in ASAP7. It holds
eight copies of the hardened engine ``ldpc_engine`` and the top's dispatch, collection and register logic, and
it is closed at the aged slow corner. The ports and what is seen at them are specified in the interface
specification, and the sizes and budgets are derived in the design specification. These notes give what the
chip needs beyond those two documents.

The design is not signed off. In the release run of release 1.0 (run *release 2*, commit 1392f7c) the engine
ended SIGNOFF OPEN with no failed check and the top SIGNOFF FAIL, with every miss listed under open items
below. Figures that name run *release 2* come from its databases. The body of these notes was measured on the
hand-off of run *handoff trial 1* (databases of runs *engine signoff 5* and *cluster route 8*) where it names
that run or one before it. All timing figures rest on the memory macros' typical-only views and are
estimates.

Views
-----

``make handoff HANDOFF_RUN=NAME`` writes the hand-off into build/handoff/ once ``make signoff`` has run. It
takes the layout and netlists from the final databases and the parasitics from sign-off's own extraction. It
stops when an input is missing, and also when a sign-off report lists a checksum for the top's database, GDS or
constraints, or for the engine's database, GDS, LEF or Liberty, that differs from the file as it is now, because
the parasitics and constraints would then not be the ones that sign-off timed.

======================================== ============================================================================
file                                     content
======================================== ============================================================================
``ldpc_cluster.gds``                     the top with the eight engines merged, and the 96 memory macros as empty cells
``ldpc_cluster.v``                       the top's final netlist, scan inserted, each engine an ``ldpc_engine`` instance
``ldpc_engine.v``                        the engine's final netlist, for flat timing and gate-level simulation
``ldpc_cluster_CORNER.spef``             the top's parasitics as sign-off extracted them
``ldpc_engine_CORNER.spef``              the engine's parasitics as the engine's sign-off extracted them
``ldpc_cluster_MODE_CORNER.sdc``         the constraints of each mode (``func``, ``shift``) and corner
``ldpc_engine.lef``                      the engine's abstract
``ldpc_engine_CORNER.lib``               the engine's timing model
``clock_layers_LEVEL.txt``               the share of clock wire above the leaf buffers routed below its layers
``views_check.txt``                      the engine's LEF and Liberty against its routed layout
``manifest.txt``                         the run's name, the commit, the verdicts and a SHA-256 sum of every file
======================================== ============================================================================

CORNER is ``slow`` (SS, 0.63 V, 100 C, with end-of-life aging), ``typical`` (TT, 0.70 V, 25 C) or ``fast``
(FF, 0.77 V, 0 C). The kit's extraction rules have one process corner, so the three SPEF files of a level hold
the same parasitics. ``grep -v '^#' manifest.txt | sha256sum --check`` checks a copy of the folder.

No abstract or timing model of the cluster itself is delivered. The chip places the block from its GDS and
times it from its netlists, as described under the views check below.

Constraints
~~~~~~~~~~~

Each SDC file is written by ``flow/handoff_sdc.tcl`` from ``constraints/ldpc_cluster.sdc`` in a session built as
sign-off builds it (routed top, the corner's Liberty with the engine's model, the top's parasitics). The file
sources nothing and sets no variable, and its times are in ps and its capacitances in fF, the kit's own units.
The hand-off also writes each file in ns and stops unless it holds exactly the commands that sign-off recorded
for that mode and corner. The grade settings appear in every file as follows.

====================== =================================================================================
setting                SDC
====================== =================================================================================
OCV                    ``set_timing_derate`` 0.95 early and 1.05 late on cells and nets, with
                       ``set_operating_conditions -analysis_type on_chip_variation``
aging                  late cell derate 1.092 (1.05 x 1.04) in the slow files only
typical-only macros    0.90 early and 1.10 late on ``fakeram_256x128`` and ``fakeregfile_128x64``, and
                       1.144 late in the slow files
transitions            ``set_max_transition`` 90 ps on the design and 60 ps on the clock paths
clock layers           no SDC command; a comment in each file gives the rule, and the clock-layer
                       reports give the shares as routed
====================== =================================================================================

The clocks are propagated. ``scan_en`` is held at 0 by case analysis in ``func`` and at 1 in ``shift``. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF. Port delays name a reference pin,
as explained under port budgets.

Outline and pins
----------------

The outline is an L, a rectangle of 823.068 x 514.350 um whose north-east corner of 328.860 x 236.670 um belongs
to the host-interface controller. Its area is 345,514 um2 (bounding box 423,345 um2, run *cluster route 8*).

======= =========== ===========
vertex  x (um)      y (um)
======= =========== ===========
1       0.000       0.000
2       823.068     0.000
3       823.068     277.680
4       494.208     277.680
5       494.208     514.350
6       0.000       514.350
======= =========== ===========

The top routes signals on M2 to M7 and uses M8 and M9 for its power mesh over the whole outline, so no chip
wire can cross the block on any layer. Signal pins are 0.024 x 0.240 um rectangles at the edge. The notch's floor
(from vertex 3 to vertex 4) faces north, and the notch's west edge (from vertex 4 to vertex 5) carries no pins.

======================================================== ============== ====== ==============================
ports                                                    edge           layer  position (um)
======================================================== ============== ====== ==============================
``scan_in``, ``scan_out`` [39:0] (engines 0 to 3)        west           M4     y 239.520 to 247.128
``llr_valid``, ``llr_data``, ``llr_tag``, ``llr_last``,  west           M4     y 250.464 to 276.168
``llr_ready``, ``dec_rst_n``
``out_valid``, ``out_ready``, ``out_data``, ``out_tag``, south          M5     x 325.296 to 333.192
``out_status``, ``out_last``
``dec_clk``, ``fab_clk``                                 notch floor    M5     x 495.744 and 496.704
``fab_rst_n``, ``ahb_*``, ``irq``                        notch floor    M5     x 498.864 to 529.608
``scan_in``, ``scan_out`` [59:40] (engines 4 and 5)      notch floor    M5     x 532.608 to 543.864
``scan_in``, ``scan_out`` [69:60] (engine 6)             notch floor    M5     x 572.496 to 579.816
``scan_in``, ``scan_out`` [79:70] (engine 7)             notch floor    M5     x 737.088 to 744.408
``scan_en``, ``scan_in``, ``scan_out`` [83:80]           notch floor    M5     x 811.680 to 820.536
``VDD``, ``VSS``                                         M9 straps      M9     over the whole outline
======================================================== ============== ====== ==============================

Clocks
------

Both clocks enter at the notch's inner corner, ``dec_clk`` at x = 495.744 um and ``fab_clk`` beside it, where the
block is nearest to all eight engines. ``dec_clk`` drives a root buffer at the pin, which feeds two hubs. One
sends eight lines of equal delay to the engines' clock pins, and the other sends lines to the top's register
groups, each balanced to the engines' own insertion. ``fab_clk`` has a tree of its own. The two clocks are
asynchronous, and the chip must not time paths between them. Every crossing inside the block carries its own
bound in the SDC.

The latencies below are from the clock pin, with the SDC's derates, in ps, on the databases of run *release
2*. The engine pins and the top's registers were measured with the engines' models in the hand-off's views
check (``scripts/check_views.sh``). The engine's own tree is flat timing's latest late arrival from the engine's
clock entry, at aged slow only. The mean arrival is sign-off's figure for the port budgets (midway between
early and late), and the last row is flat timing through both netlists (``scripts/flat_timing.sh``).

======================================================== =============== =============== ===============
``dec_clk``                                              slow            typical         fast
======================================================== =============== =============== ===============
engine clock pins, early                                 193.1 to 196.1  153.3 to 161.0  131.0 to 143.1
engine clock pins, late                                  228.6 to 232.0  176.3 to 184.3  150.2 to 163.4
engine's own tree, latest late from its entry (flat)     293.1 to 293.4  not measured    not measured
top's 2,407 ``dec_clk`` registers, late                  479.8 to 500.2  351.7 to 373.0  287.7 to 313.8
mean arrival at the top's port registers                 452.5           341.0           284.9
latest register or macro clock pin, flat, and skew       525.6, 138.8    405.8, 103.0    354.4, 98.5
======================================================== =============== =============== ===============

``fab_clk`` reaches its 213 port registers at a mean of 87.8, 65.0 and 53.9 ps at slow, typical and fast, and
its latest register at 99.1 ps flat at slow, with 15.9 ps of skew. The trunk is balanced at the aged slow
corner, where the engine pins' late arrivals lie within 3.4 ps of each other, and spreads to 13.2 ps at fast.
The insertion passes the specification's 600 ps and the skew misses its 100 ps at slow and typical (see open
items).

Above the leaf buffers the clock is routed on M6 and M7 at the top and on M5 and M6 in the engines. As routed,
10.43% of the top's clock wire there and 9.44% of the engine's lies below those layers (run *release 2*),
against 5%.

Port budgets
------------

A budget is the delay outside the block. It counts from the mean clock arrival at the block's port registers,
which the SDC expresses with ``-reference_pin`` on a register whose arrival is nearest that mean at the corner.
Every ``-min`` delay is 0. The chip should clock the registers that face the block at the mean arrival in the
clock table, so that each side keeps its share of the cycle.

============================================================ ========== ============= ========== ==========
ports                                                        clock      direction     ``func``   ``shift``
============================================================ ========== ============= ========== ==========
``llr_valid``, ``llr_data``, ``llr_tag``, ``llr_last``,      dec_clk    in            400 ps     400 ps
``dec_rst_n``
``llr_ready``                                                dec_clk    out           400 ps     400 ps
``out_ready``                                                dec_clk    in            500 ps     500 ps
``out_valid``, ``out_data``, ``out_tag``, ``out_status``,    dec_clk    out           500 ps     500 ps
``out_last``
``fab_rst_n``, ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``, fab_clk    in            1,100 ps   1,100 ps
``ahb_htrans``, ``ahb_haddr``, ``ahb_hwdata``
``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``    fab_clk    out           1,100 ps   1,100 ps
``scan_en``, ``scan_in`` [82:0]                              dec_clk    in            200 ps     200 ps
``scan_out`` [82:0]                                          dec_clk    out           200 ps     200 ps
``scan_in`` [83], ``scan_out`` [83]                          fab_clk    in, out       200 ps     200 ps
============================================================ ========== ============= ========== ==========

The periods are 1,000 ps on ``dec_clk`` and 2,500 ps on ``fab_clk`` in ``func``, and 10,000 ps on both in
``shift``. The uncertainty is 30 ps on ``dec_clk`` and 75 ps on ``fab_clk`` for setup and 10 ps for hold.

======== ================================================================= =====================================================
corner   ``dec_clk`` reference pin                                         ``fab_clk`` reference pin
======== ================================================================= =====================================================
slow     ``u_collect.g_pair[3].u_spine_buffer.skid_data[25]_reg/CLK``      ``u_events.g_sync[4].u_done_sync.stage1_reg/CLK``
typical  ``u_collect.g_pair[3].u_spine_buffer.skid_data[29]_reg/CLK``      ``u_regs.g_busy[5].u_busy_sync.data_out_reg/CLK``
fast     ``u_collect.g_pair[3].buffered_beat[59]_reg/CLK``                 ``u_regs.g_busy[1].u_busy_sync.data_out_reg/CLK``
======== ================================================================= =====================================================

Every output comes straight from a register except two. ``llr_ready`` also passes one AND gate with
``dec_rst_n`` so that it is low in every cycle of the reset. That path spends both LLR budgets in one cycle and
had 16.9 ps of slack at ``func`` slow (run *cluster signoff 6*). ``out_last`` is the last-beat bit ANDed with
``out_valid``, so that it is known after reset although the port buffer's data flops have none. In run
*release 2* that path missed its budget by 0.013 ps at ``func`` slow. The port registers lie within 17.0 ps of the
mean arrival at ``func`` slow.

Resets
------

``dec_rst_n`` and ``fab_rst_n`` are active low, synchronous to their own clocks and timed as data. Every register
has a synchronous reset, so the clock must run while its reset is asserted, and a pulse must last at least one
cycle of its clock. At power-up both resets are held with both clocks running. We release ``fab_rst_n`` no later
than ``dec_rst_n``, because a ``dec_rst_n`` released while ``fab_rst_n`` is still low keeps ``llr_ready`` low until
the settings' reset values have crossed after ``fab_rst_n`` ends. After ``dec_rst_n`` is released, ``llr_ready``
rises as the interface specification's Resets table gives.
A write to CTRL or ITER_CAP whose data phase has ended crosses even when ``fab_rst_n`` is asserted one to three
``fab_clk`` cycles later, and one whose data phase ends in the reset is not taken (interface specification,
Settings crossing).

Either reset may be asserted alone at any time. Its effect at the ports is summarized below, and the interface
specification gives the exact cycles.

================ ============================================================ ====================================================
ports            ``dec_rst_n`` alone                                          ``fab_rst_n`` alone
================ ============================================================ ====================================================
``llr_ready``    low in every cycle of the reset                              unchanged; a codeword that starts before the
                                                                              settings have crossed again uses the old values
``llr_*`` in     a codeword being loaded is abandoned, and its remainder      taken as usual
                 ends as a framing-error result
``out_*``        ``out_valid`` low from two edges after the reset is first    results leave as usual
                 sampled; results not yet taken are dropped
``ahb_*``        served as usual; STATUS falls to zero and STALL_COUNT        ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY,
                 restarts, other registers keep their values                  ``ahb_hrdata`` zero, transfers ignored; every
                                                                              register returns to its reset value
``irq``          unchanged                                                    low from the first edge of the reset
================ ============================================================ ====================================================

Power
-----

The block's supply pins are its M9 straps, and the package feeds them from bumps over the block. There are no
supply pins at the edge. The top's IR figure assumes the feeding that ``flow/bumps_ldpc_cluster.tcl`` writes
from the grid into ``signoff/ldpc_cluster.bumps.toml``, which is a requirement on the package:

* a VDD bump at (11.74 + 40i, 11.74 + 40j) um and a VSS bump at (31.74 + 40i, 31.74 + 40j) um from the block's
  origin, wherever the bump's 16 um pad lies wholly on the L, which gives 212 VDD and 192 VSS bumps;
* each bump's current entering every M9 strap of its rail under its pad (sign-off's sources are points 2 um apart
  along those straps), not a single point;
* the mesh as built, shown in the table below.

========== =============================================================================================
layer      straps (run *cluster route 8*)
========== =============================================================================================
M9         vertical, 2.0 um wide and 1.0 um apart, VDD and VSS alternating, a rail every 3 um
           (136 VDD and 137 VSS straps); every pad covers at least two straps of its rail
M8         horizontal, the same widths and pitch (86 straps of each rail)
M7         vertical, 0.544 um wide, a rail of each net every 10.8 um over the spine and channels and
           alternating every 1.35 um over the engines, dropping onto the engines' M6 supply straps
========== =============================================================================================

The 2% static drop is shared between the levels because their drops add.

=================================== ========== ======================================== ========================
level                               share      measured                                 run
=================================== ========== ======================================== ========================
engine, inside its outline          0.5%       0.36%                                    *release 2*
top, bumps to the engines' straps   1.5%       1.12% on VDD, 1.36% on VSS               *release 2*
both, at the engines (estimate)     2%         at most 1.42% (VSS, ``u_engine4``)       *release 2*
=================================== ========== ======================================== ========================

The combined figure adds the engine's own drop to the top's drop at each engine's strap vias
(``scripts/ir_blocks.py``). Sign-off's power check read 915.8 mW for the block on the workload at TT, and the
engine's own sign-off read 113.4 mW for one engine on its own bench's workload (run *release 2*).

Memory macros
-------------

Each engine holds ten ``fakeram_256x128`` and two ``fakeregfile_128x64`` macros, 96 in all. The kit gives them a
Liberty view at the typical corner only and no layout. The GDS therefore holds them as empty cells, and DRC and
LVS of both levels ran with them as black boxes. The SDC derates them by 10% at every corner, and by 14.4% late
at the aged slow corner.

Everything that passes through a memory rests on those views, and the chip must redo it with the real memories:
the engine's read and write paths and the hold buffers at the memory inputs (about 50 ps of hold at every
corner), the engine's clock insertion and skew (the latest sinks are memory clock pins), the engine's Liberty
models, which were written from that timing, the power and IR figures, and DRC and LVS inside the memory
outlines.

Scan
----

Every flip-flop is on one of 84 chains, each of one clock domain. The chains of engine n use ports 10n to 10n + 9
and pass through the top as buffered wires with no inversion (checked with the timer). ``make checks`` traces
every chain in the final netlists of both levels and shifts a pattern through it (``scripts/scan_shift.py``),
which gives the lengths and polarities in the table. Each scan flip-flop inverts, so a chain's polarity follows
from its length and any inverters on its wires. A chain whose output is inverted delivers the complement of the
pattern shifted in.

The chain table below is generated by ``scripts/scan_shift.py`` (``make scan-table``) from the final netlists of
run *closure 4*.

==========================================================================================  =======  =====  ========
ports                                                                                       clock    flops  output
==========================================================================================  =======  =====  ========
10n (engine n)                                                                              dec_clk  965    inverted
10n + 1, 10n + 2, 10n + 3, 10n + 4, 10n + 5, 10n + 6, 10n + 7, 10n + 8, 10n + 9 (engine n)  dec_clk  966    true
80, 81 (top)                                                                                dec_clk  802    true
82 (top)                                                                                    dec_clk  803    inverted
83 (top)                                                                                    fab_clk  264    true
==========================================================================================  =======  =====  ========

To shift, ``scan_en`` is held high, which also opens every clock gate, ``dec_rst_n`` and ``fab_rst_n`` are held
high, and both clocks run at 100 MHz. ``scan_en`` must be low in functional operation. No chain ends on a
synchronizer's first stage, and no chain mixes clocks, so none needs a lockup latch. No test patterns are
delivered.

Views check
-----------

``scripts/check_views.sh``, which ``make handoff`` runs and ``make check-views`` runs alone, times the top with the
engines' Liberty models and again flat through both netlists, each with the hand-off's own files, and compares
the worst path into and out of each engine. It also compares the engine's LEF with its GDS. On the hand-off
of run *release 2* both parts fail.

The models are optimistic for paths into the engines. The design specification traces this to the models leaving
out the derates on the engine's own clock tree and input paths. The figures below are the view's slack less the
flat slack, the largest over the eight engines, in ps, against an agreement of 10 ps either way.

================ ============= ============= ============= =============
corner           into, setup   into, hold    out, setup    out, hold
================ ============= ============= ============= =============
slow             +46.7         +20.7         -3.1          +18.9
fast             +18.5         +10.7         +2.6          +9.8
================ ============= ============= ============= =============

The worst flat setup slack into an engine is +20.8 ps
(``u_engine7``, slow), and the worst flat hold slack into one +29.4 ps (``u_engine6``, fast). The top's flow repairs setup with 50 ps more uncertainty
at the engine clock pins for the same reason. Until the models agree, the block must be timed flat for sign-off:
read both netlists and the top's SPEF, read the engine's SPEF once for each of ``u_engine0`` to ``u_engine7``
with ``read_spef -path``, and read the SDC of the mode and corner.

The LEF matches the GDS in its outline, its 225 pin names, the side and shape of its 223 signal pins (all on the
north edge, on M5), its power pins (86 straps on M6) and its layers (M1 to M6 only). Its M5 obstruction stops
0.204 um below the pins to leave access, and four short pieces of the engine's M5 wiring in that band, between
x = 60.8 and 81.3 um, 0.011 um2 in all, lie under no obstruction or pin (run *release 2*; six pin nets' wires,
0.016 um2, in run *handoff trial 1*). LVS of the top passed in run *release 2*. No check of top-level M5 near
those pieces was made on that layout.

Open items
----------

========================================== ============================================================== ==========================
item                                       figure against the limit                                       run
========================================== ============================================================== ==========================
sign-off                                   engine OPEN (26 passed, none failed), its release run FAIL;    *release 2*
                                           top FAIL (26 passed, slack failed, electrical and levels open)
top setup                                  ``out_valid_reg`` to ``out_last`` misses by 0.013 ps at SS,     *release 2*
                                           and by 15.5 ps in flat timing
engine data slew                           3 pins over 90 ps at FF, the worst 91.1 ps                     *release 2*
top data slew                              8 pins over 90 ps at SS, the worst 174.1 ps                    *release 2*
engine mutant draw                         25 of 30 (83.3%), against 85%                                  *release 2*
engine share of the clock tree             295.7 ps against 250 ps (insertion 301.4 ps and skew 94.7 ps   *release 2*
                                           pass)
top trunk                                  228.8 to 232.2 ps to the engine pins, against 200 ps           *release 2*
insertion and skew through both levels     525.6 ps (passes 600 ps), 138.8 ps against 100 ps              *release 2*
clock wire below its layers                9.44% (engine) and 10.43% (top), against 5%                    *release 2*
engine utilization                         48.65% against 45 to 47%                                       *release 2*
engine Liberty models                      optimistic by up to 46.7 ps into the engines                   *release 2*
engine LEF                                 four short M5 wires outside the obstructions (0.011 um2)       *release 2*
========================================== ============================================================== ==========================

The chain after the release runs the post-route repair stage at both levels, with a wider margin, the ECO
stage's slew swaps reach the drivers of ports, and the top's swaps take a 25 ps setup margin. ``make signoff``
built it from an empty folder at commit f1d231d (run *closure 1*, not a release, and no hand-off was built from
it): the engine signed off OPEN with only its mutant draw open, and the top OPEN with only its levels check
open, no check of either level failing. The top's setup was +27.0 ps and hold +23.4 ps, no data slew pin was
over the limit at either level, and flat timing through both netlists met setup (+5.4 ps) and hold (+7.1 ps).
The clock items of the table stay open there: skew through both levels 137.3 ps, the trunk 222.9 to 226.3 ps,
the engine share 296.2 ps, clock wire below its layers 9.42% and 6.73%, and the engine's utilization 48.85%.

The RTL of commit 578f1da, with the faster unload and the longer hold of ``dec_rst_n`` in the top units, was laid
out in runs *closure 2* (the engine) and *closure 3* (the top), and no hand-off was built from them. The engine
signed off OPEN with one port over the data slew limit (``scan_out[4]``, 97.0 ps at SS) and its mutant draw
open, and the top failed only its levels check.

Run *closure 4* redid, on the same RTL, the engine from its post-route repair stage (with the second post-route
stage and a 10 ps setup margin in the ECO stage) and the top from its own post-route repair stage, keeping the
top's placement, clock tree and routes of run *closure 2*. Both levels signed off PASS: the engine with setup
+4.1 ps and hold +5.9 ps, the top with setup +4.9 ps and hold +16.0 ps, and no data slew pin over the limit at
either level. The Scan table above comes from its final netlists. No hand-off was built from it, so the
hand-off figures of these notes still come from run *release 2*.
