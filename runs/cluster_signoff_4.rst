Top, fourth sign-off
====================

``signoff run signoff/ldpc_cluster.toml`` on the top of run *cluster route 6*, in two runs: the main run
with every check but mutants (``--only lock,design,bench,coverage,gatesim,logic,layout,decks,timing,
levels,goals,faults,rebuilt,record -j 13``, 2 h 8 min, into build/signoff/ldpc_cluster), and the mutant check
alone (``--only mutants -j 4``, started first), so that its memory did not meet the IR and DRC checks'. The
engine's report was that of run *engine signoff 3*.

The main run's verdict was SIGNOFF FAIL with 25 checks passed. IR failed only because its pending row no
longer failed (the row is gone), and record because runs/signoff.csv has no row for the top: no run of the
top has been made with ``--record``. Electrical stays open on its pending row; levels is open because the
engine's own report is OPEN, with its misses pending at its level.

============ ======== ===========================================================================
check        verdict  figure
============ ======== ===========================================================================
lock, size   pass
structure    pass     7 of 7
design       pass     14 of 14
equiv, rtl   pass     6 of 6 each
bench        pass     16 of 16
coverage     pass     3 of 3
gatesim      pass     24 of 24
mutants      pass     28 of 30 (93.3%), control 18 of 20 (90%), in its own run; survivors below
placement    pass     die 423,345 um2 (bounding box), 22,846 placed cells
grid         pass     7 of 7, with the grid stage's M9 pins
macros       pass     7 of 7
crossings    pass     5 of 5
electrical   open     the same 6 pins over the data slew, the worst place18424/A at 121 ps
parasitics   pass     3 of 3
slack        pass     setup +27.0 ps at func SS, hold +34.7 ps at FF; every mode and corner
corners      pass     11 of 11
lvs          pass     7 of 7
power        pass     864.2 mW on the workload (855.7 mW in the eight engines)
clocks       pass     16 of 16; port skew 22.4 ps at func SS (51.3 ps in run *cluster signoff 3*)
constrained  pass     19 of 19; exceptions 3 of 3; sdc 23 of 23
ir           pass     1.05% on VDD and 1.28% on VSS against 1.5% (2.42% and 2.82% before); the check
             on row   failed on its stale pending row only
drc          pass     3 of 3, on 864 of the die's 4,316 windows (about 1 h 30 min of windows)
routing      pass     6 of 6; 340,408 um of wire, 243,038 vias, no router marker
levels       open     the engine's report says OPEN, its misses listed at its level
record       error    runs/signoff.csv has no row for the top
============ ======== ===========================================================================

The DRC markers in the 18 rules that stock blocks break too, which the check does not judge, rose from
585,449 to 1,712,657; 1,547,292 of them are V7.M8.AUX.2 (a V7 cut not as wide as its M8 strap): pdngen's V7
arrays under the 2.0 um M8 straps are narrower than the strap.

The top's IR figures match the estimate of run *cluster grid 1* (1.06% and 1.28%). ``scripts/ir_blocks.py``
on this run's solver files: the top's cells at most 0.68% (VSS, at the trunk's hub); the grid at the
engines' strap vias 0.35% to 0.80% on VDD and 0.59% to 1.00% on VSS; with the engine's own 0.30%, at most
1.31% (VSS, ``u_engine4``), within the 2% that the levels share. Pass.

Mutants that survived at the top (none is held equivalent; no test catches them yet): 15, ``sync_2ff``
output of ``u_events.g_sync[4].u_fail_sync`` inverted; 19, ``settings_crossing`` line 55, the load
condition ``~restart & (step == LOAD)`` inverted; 96 (control), ``vn_unit`` line 359, ``third_valid &&
third_side.feed`` stuck at 1; 108 (control), ``settings_crossing`` line 76, ``stable_sync`` inverted.

Flat timing (``scripts/flat_timing.sh ldpc_cluster`` on this run's netlist and parasitics and those of run
*engine signoff 3*)::

    mode   corner  setup_wns  setup_tns  hold_wns
    func   SS      +5.2       0.0        +29.9     (both inside the engines)
    func   TT      +70.2      0.0        +21.6
    func   FF      +85.7      0.0        +11.2     (inside u_engine0, scan path)
    shift  SS, TT, FF: setup +600.0 to +818.0, hold as func
    func   SS  dec_clk  insertion 641.5  skew 196.2  (TT 494.9 / 146.6, FF 432.4 / 135.9)
    func   SS  trunk 229.3 to 232.7 ps to the engine pins, engine share 408.5 to 408.8 ps

Project checks on the final database: the layout check passed 66 of 66 items (SLVT 1,406 of 22,846 cells,
6.2%); the clock wire below M6 is 691.0 of 7,137.0 um, 9.68% against 5% (645.8 um before; the grid stage
routed nine clock nets again).
