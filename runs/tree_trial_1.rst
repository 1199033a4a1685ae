Tree trial 1: the top of the engine's clock tree, judged on run closure 5's placement
=====================================================================================

Run *closure 5* routed the engine with its root's four taps at the centroids of their groups. The
northern tap lay 88 um from the root, its routed branch detoured west round the centre column on M5
and M6, it read 89.1 ps of slew at aged SS, and the post-route repair stage buffered that net. This
trial built four variants of the tree's top on that run's placement database (``5_place``, the RTL of
commit cd7526b), each with the tree stage's own script up to the tree (before any timing repair),
and then global-routed each one the flow's way (same layers and adjustments) at four threads.

The figures come from the project's clock-tree script (``scripts/clock_tree.tcl``), run in the same
OpenROAD session at aged SS, first on placement parasitics and then on the global route's
parasitics. The trial scripts are not in the repository; they load the flow's own stage scripts.
These are estimates before repair, to compare the variants with each other.

Variants
--------

- *as built*: the tree script of commit cd7526b (run *closure 5*).
- *pulled*: the root's four taps moved a quarter of the way toward the root.
- *halfway*: a ``BUFx12f`` halfway between the root and each of its taps.
- *pulled, first level 30 um*: as *pulled*, with first-level groups within 30 um instead of 40 um
  (119 first-level buffers instead of 95).

Figures
-------

================================ ============ ============ ============ ============
figure                           as built     pulled       halfway      pulled, 30
================================ ============ ============ ============ ============
skew, placement parasitics       82.6 ps      82.7 ps      85.3 ps      not read
insertion, placement parasitics  289.9 ps     285.4 ps     298.4 ps     not read
skew, global route               109.7 ps     85.9 ps      109.5 ps     95.3 ps
insertion, global route          322.4 ps     293.8 ps     328.5 ps     305.8 ps
engine share, global route       315.9 ps     287.3 ps     322.0 ps     299.3 ps
worst tree input above level 1   106.5 ps     66.3 ps      98.9 ps      69.1 ps
================================ ============ ============ ============ ============

The worst tree input above the first level is the highest slew at aged SS on the global route's
parasitics at a buffer input of levels 2 to 4. In *as built* and *halfway* it lies on one second-level
net whose global route differs from that of *pulled*; that net's driver has the same place in all three,
so part of the difference between the variants comes from how the global router laid the nets around
it, not from the variant alone.

On the global route, the mean latest arrival under each of the root's taps, at aged SS:

================== ====================== ======================
tap                as built               pulled
================== ====================== ======================
south              269.3 ps               264.2 ps
centre south       263.0 ps               258.4 ps
centre north       273.8 ps               264.0 ps
north              286.8 ps               269.7 ps
================== ====================== ======================

In every variant with first-level groups within 40 um, three first-level nets whose gate copies lie
on both sides of a macro read 76.8 to 89.7 ps at their gate inputs on the global route (``dec_clk_1_60``,
``dec_clk_1_87``, ``dec_clk_1_93``); with groups within 30 um they read under 70 ps, but the skew rose by
9.4 ps.

Decision
--------

The root's taps move a quarter of the way toward the root (commit 2df1ee4), with first-level groups
within 40 um. The post-route repair stage steps a clock net's driver up one size before it puts
buffers on that net, so that the first-level nets that cross a macro are sped up as a whole rather than
on some branches. Run *closure 6* builds the engine with both.

Post-route repair, on run *closure 5*'s detailed route
------------------------------------------------------

The post-route repair stage, with a clock net's driver stepped up one size before any buffer goes on
it, was run on run *closure 5*'s detailed route up to the end of its repair rounds (not its route),
at four threads. Its first round took the same two clock nets as run *closure 5*'s stage: the root's
driver went from ``BUFx16f`` to ``BUFx24`` and a first-level driver from ``BUFx8`` to ``BUFx12f``. In the
second round the root's net, still over, took two buffers, since ``BUFx24`` is the largest. The stage's
estimate after its repair read setup -32.0 ps and hold -12.0 ps at SS, against -65.4 ps setup with
buffers on both nets in run *closure 5*; before the repair it read -30.2 ps and +16.2 ps in both.
