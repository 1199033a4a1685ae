Top, fifth sign-off
===================

``signoff run signoff/ldpc_cluster.toml --only lock,design,bench,coverage,gatesim,logic,layout,decks,timing,
levels,goals,faults,rebuilt,record --record -j 13`` on the top of run *cluster route 7* (the rebuild from an
empty build folder), with the engine's report of run *engine signoff 4*. It took 5,599 s (1 h 33 min). The
mutant check was left out of this run; RTL and benches were those of run *cluster signoff 4*, whose own
mutant run had passed.

The verdict was SIGNOFF PARTIAL with 26 checks passed and none failed. The run wrote the top's 16 figures into
runs/signoff.csv (``--record``), the first row that the top has there.

============ ======== ===========================================================================
check        verdict  figure
============ ======== ===========================================================================
lock, size   pass
structure    pass
equiv, rtl   pass
design       pass
bench        pass     16 of 16
coverage     pass
gatesim      pass     24 of 24
placement    pass     die 423,345 um2 (bounding box), core 421,902 um2
grid         pass     7 of 7
macros       pass
crossings    pass     5 of 5
electrical   open     on its pending row
parasitics   pass
slack        pass     setup +26.3 ps, hold +34.7 ps (the recorded figures)
corners      pass
lvs          pass
power        pass     864.2 mW on the workload (recorded figure)
clocks       pass     16 of 16
constrained  pass     exceptions and sdc pass; 12,784 timed endpoints, 292 excepted, 14 exceptions
ir           pass
drc          pass     3 of 3, on 864 windows
routing      pass     340,448 um of wire (recorded figure)
goals        pass
levels       open     the engine's report (run *engine signoff 4*) says OPEN, its misses listed there
frozen       n/a
antenna      n/a
rebuilt      n/a
faults       n/a
record       n/a      16 figures written
mutants      not run  left out of this run
============ ======== ===========================================================================

The build folder of this run was lost with its machine before the electrical, IR and port-skew figures were
read from its report, so this record gives only the verdicts and the figures that runs/signoff.csv keeps.
Run *cluster signoff 6* reads them on a rebuild of the same committed flow.
