Engine, fifth sign-off, on another clean machine
================================================

The engine rebuilt again from an empty build folder on a new machine (``make route``, then ``make gds
route_report abstract``, eight threads, flow unchanged since commit 6402bd4), and ``signoff run
signoff/ldpc_engine.toml -j 5`` from a clean checkout of commit 11213ea, into the engine's own report
folder that the top's levels check reads. It took 35 minutes, beside the top's build.

The rebuild repeated run *engine route 2* once more: 781,400 vias and the same 85 ECO swaps (137 pins over
the slew limit before the swaps, 79 after). Synthesis to placement took 10 minutes and detailed routing
about 55 on this machine.

The verdict was SIGNOFF OPEN with 26 checks passed, and every figure equals run *engine signoff 4*:

============ ======== ===========================================================================
check        verdict  figure
============ ======== ===========================================================================
slack        pass     setup +5.2 ps at func SS (``message_selected[4]_reg`` to ``u_vn_unit``), hold
                      +9.1 ps at FF (``llr_data[0]`` to its port register)
clocks       open     clock slew 76.35 ps at TT on 15 of 7,863 pins (``recursion_init_reg/CLK``),
                      against 60 ps; port skew 25.6 ps at SS against 50 ps
electrical   open     75 pins over the 90 ps data slew at SS, 33 at TT, 39 at FF; worst
                      ``scan_out[3]`` at 169.7 ps
ir           pass     0.30% on VSS, 0.30% on VDD, against 0.5%
power        pass     107.0 mW on the workload at TT
mutants      open     24 of 30 (80%, at least 85%), control 17 of 20 (85%), one set aside in each
drc, lvs     pass     258 rules, no marker outside the stock rules; 7 of 7
record       pass     17 of 17 figures equal runs/signoff.csv
============ ======== ===========================================================================

The mutant check's equivalence proof ran this time (4.4 GB) and decided none of the six survivors
equivalent. For three it found a difference within two cycles (``llr_valid_q`` without reset, extra reads
of the backward store, a constant in that store's reset write); the proof cuts the memories out, so a
difference at a memory's pins counts there, and which outputs differed was not read. The other three were
undecided at the solver's conflict limit. The first needs an ``llr_valid`` during reset, which the
cluster's dispatch never drives, so the top's bench cannot reach it.
