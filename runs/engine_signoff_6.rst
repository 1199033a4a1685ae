Engine, sixth sign-off: the mutant check with the engine-level bench
====================================================================

``signoff run signoff/ldpc_engine.toml --only design,bench,coverage,mutants -j 6`` from a clean checkout of
commit 50e0134, the first with the engine-level bench (tests/engine/engine_signoff_tb.sv) as an extra bench
of the engine. It took 6 minutes. The layout checks stand as in run *engine signoff 5*; the engine's RTL did
not change.

The new bench drives the engine's own ports, with stimulus that the cluster never gives the engine: inputs
that toggle while ``dec_rst_n`` is low and on the edge that releases it, resets in mid-load, mid-decode and
mid-unload, back-to-back codewords at the smallest gap, caps 0 to 63 and back-pressure. It judges every port
in every cycle after reset against the reference model's results.

================== ================= ===================
draw               cluster bench     with the new bench
================== ================= ===================
all (bar 26 of 30) 24 (80%)          25 (83.3%)
control (14 of 20) 17 (85%)          18 (90%)
================== ================= ===================

It catches the ``llr_valid_q`` register without its reset (``stat_done with no decode to end`` in the
back-pressure run: the engine took a symbol offered on the last reset edge) and a wrong reset constant of
``first_valid`` in ``vn_unit`` (a write-back after reset reaches the next codeword's parity syndromes). The
five survivors of the main draw, and two of the control draw, are held to change no engine port by
reasoning from the RTL, not by proof; the sign-off's proof decides none of them (listed in
signoff/pending). Bench and coverage passed; coverage stays at 98.5% of lines and 98.6% of branches by the
design's own bench alone, the figure that binds at a release, where the extra bench does not count.
