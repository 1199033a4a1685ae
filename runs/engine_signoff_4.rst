Engine, fourth sign-off, on a clean machine
===========================================

The engine rebuilt from an empty build folder on a new machine (``make route``, then ``make gds
route_report abstract``, eight threads, flow of commit 6402bd4, whose engine stages equal those of
commit 750f56b), and ``signoff run signoff/ldpc_engine.toml -j 6 --record`` (36 minutes).

The rebuild repeated run *engine route 2*: detailed routing ended with no violation after the same
passes, with 539,937 um of wire and 781,400 vias, and the ECO stage swapped the same 85 cells (flow
setup +5.2 ps, hold +0.2 ps with both corners in one session). Detailed routing took 50 minutes on this
machine, against 1 h 55 min before.

The verdict was SIGNOFF OPEN, with the same 25 checks passed and the same three open, each on its
pending row: electrical (75 pins over the data slew at SS, the worst ``scan_out[3]`` at 169.7 ps),
clocks (clock slew 76.35 ps at TT on 15 of 7,863 pins) and mutants (24 of 30, control 17 of 20, the
same survivors). The record check wrote its 15 figures to runs/signoff.csv, and the file is unchanged:
setup +5.205 ps, hold +9.069 ps, power 106.963 mW, wire 539,938 um.

On the first try the top's build asked the engine's make for its views with the top's file list and
black boxes in the environment, which resynthesized the engine as an empty black box. That run was
stopped at its first step, and commit 6402bd4 passes the engine's make its own settings. The engine's
netlist was synthesized again from its own files; a floorplan from it was byte-identical to the one of
the rebuild, so the floorplan stamp was refreshed by hand and nothing past synthesis ran again.
