Top, sixth sign-off: the fixed dispatch
=======================================

``signoff run signoff/ldpc_cluster.toml`` on the top of run *cluster route 8*, with the engine's report of
run *engine signoff 5*, in two runs as before: the main run with every check but mutants
(``--only lock,design,bench,coverage,gatesim,logic,layout,decks,timing,levels,goals,faults,rebuilt,record
--record -j 11``, 66 minutes, into build/signoff/ldpc_cluster), and the mutant check alone (``--only mutants
-j 3``, 24 minutes, at commit 0bff41f, whose RTL and bench the main run also used).

The main run's verdict was SIGNOFF PARTIAL with 26 checks passed and none failed. Electrical is open on its
pending row, and levels because the engine's own report is OPEN. The record wrote the top's 16 figures
into runs/signoff.csv.

============ ======== ===========================================================================
check        verdict  figure
============ ======== ===========================================================================
lock, size   pass
structure    pass     7 of 7
design       pass     14 of 14
equiv, rtl   pass     6 of 6 each
bench        pass     16 of 16, with the new one-word settings check in the fab_reset run
coverage     pass     3 of 3
gatesim      pass     24 of 24
mutants      pass     28 of 30 (93.3%), control 19 of 20 (95%), in its own run; 108 is caught now
placement    pass     die 423,345 um2 (bounding box), 22,920 placed cells
grid         pass     7 of 7
macros       pass     7 of 7
crossings    pass     5 of 5
electrical   open     3 pins over the data slew at every corner, the worst ``place19464/A`` at 128.6 ps
parasitics   pass     3 of 3
slack        pass     setup +7.9 ps at func SS (``u_collect.g_pair[3]``), hold +35.8 ps at FF; every
                      mode and corner
corners      pass     11 of 11
lvs          pass     7 of 7
power        pass     864.3 mW on the workload
clocks       pass     16 of 16; port skew 17.0 ps at func SS, clock slew 24.2 ps at TT
constrained  pass     19 of 19; exceptions 3 of 3; sdc 23 of 23
ir           pass     1.05% on VDD and 1.28% on VSS against 1.5%
drc          pass     3 of 3, on 864 of the die's 4,316 windows
routing      pass     6 of 6; 342,136 um of wire, 241,812 vias, no router marker
levels       open     the engine's report says OPEN, its misses listed at its level
goals        pass     1 of 1
record       n/a      16 figures written
============ ======== ===========================================================================

The slack figures against run *cluster signoff 5*: setup +7.9 ps against +26.3 ps, on the collection
logic's pair buffer, and hold +35.8 ps against +34.7 ps. The three pins over the data slew are the input
buffer chain of ``scan_in[82]`` (128.6 ps), the port ``scan_out[81]`` (121.1 ps) and a buffer on the tree of
``llr_last`` (104.9 ps), against 6 pins in run *cluster signoff 3*. The DRC markers in the 18 rules that
stock blocks break too, which the check does not judge, number 1,716,840.

The mutant check's equivalence proof was stopped by the machine's memory both times (Yosys killed near
30 GB beside the top's grid stage), so the three survivors were not tried for equivalence.

``scripts/ir_blocks.py`` on this run's solver files: the top's cells at most 0.67% (VSS); the grid at the
engines' strap vias 0.35% to 0.80% on VDD and 0.59% to 1.00% on VSS; with the engine's own 0.30%, at most
1.31% (VSS, ``u_engine4``), within the 2% that the levels share. Pass.

Flat timing (``scripts/flat_timing.sh ldpc_cluster`` on this run's netlist and parasitics and those of run
*engine signoff 5*)::

    mode   corner  setup_wns  setup_tns  hold_wns
    func   SS      +5.2       0.0        +29.9     (both inside u_engine0)
    func   TT      +50.4      0.0        +21.6
    func   FF      +66.2      0.0        +11.2     (inside u_engine0, scan path)
    shift  SS, TT, FF: setup +543.5 to +788.7, hold as func
    func   SS  dec_clk  insertion 639.0  skew 195.8  (TT 492.4 / 145.5, FF 430.0 / 134.7)
    func   SS  trunk 227.3 to 230.5 ps to the engine pins, engine share 408.5 to 408.9 ps

The engine alone (``scripts/flat_timing.sh ldpc_engine``) repeats run *engine signoff 2*: setup +5.2 ps,
hold +9.2 ps at FF, insertion 416.8 ps and skew 159.3 ps at aged SS.

Project checks on the final database (run *cluster route 8*): the layout check passed 66 of 66 items (SLVT
6.5%), and the clock wire below M6 is 13.81% against 5%.
