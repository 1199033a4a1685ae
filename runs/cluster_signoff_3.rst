Top, third sign-off
===================

``signoff run signoff/ldpc_cluster.toml`` on the top of run *cluster route 4*, in runs with folders
of their own: the main run (every check but DRC, mutants and levels, ``-j 4``), the DRC (``--only
drc -j 14``) and, after the main run was lost (below), the checks that it had not reached (``--only
ir,lvs,routing,clocks,sdc,constrained,exceptions,faults -j 4``). No single run holds every check,
so there is no verdict. The RTL, and with it the mutant check, is that of run *cluster signoff 2*,
where mutants passed (2 of 2 items); it was not run again.

The main run was stopped by mistake after its power check: the first DRC run, at ``-j 7``, would
have ended after the landing, and the command that stopped it to start it again with more workers
also stopped the main run, which had been started in the same process group. A full run of the
engine, started beside them to give the top's levels check a report written after the RTL change
of commit 7ecbda4, was stopped at the same time to free its cores; its folder had been emptied, so
the levels check has no engine report to read and was not run.

============ ======== ===========================================================================
check        verdict  figure
============ ======== ===========================================================================
lock         pass
size         pass
structure    pass     7 of 7
design       pass     14 of 14
equiv, rtl   pass     6 of 6 each
bench        pass     16 of 16
coverage     pass     3 of 3
placement    pass     4 of 4
crossings    pass     5 of 5
gatesim      pass     24 of 24
grid         pass     7 of 7
macros       pass     7 of 7
electrical   open     data slew over 90 ps on 6 pins at SS (62 before), 3 at TT, 2 at FF; the worst
                      place18424/A at 121 ps and scan_out[81] at 114 ps
parasitics   pass     3 of 3
slack        pass     setup +10.8 ps at func SS (pair_iter_cap[20]_reg to u_engine7/cfg_iter_cap[2]),
                      hold +38.0 ps at FF (pair_llr_data[81]_reg to pair_llr_data[177]_reg); the
                      check failed only on its two pending rows, which no longer fail and are gone
corners      pass     11 of 11
power        pass     4 of 4, but without the engines' power (below), so no verdict on the top's
lvs          pass     7 of 7 (second run)
routing      pass     6 of 6; 340,401 um of wire, 242,948 vias, no router marker (second run)
clocks       FAIL     15 of 16: port skew 51.3 ps at func SS against 50 ps, 32 of 220 port
                      registers over; the LLR input registers of dec_clk_regs0
                      (u_dispatch.g_pair[0].upstream_data, 487.6 to 493.0 ps) against a mean of
                      538.8 ps (second run)
sdc          pass     23 of 23 (second run)
constrained  pass     19 of 19; exceptions 3 of 3 (second run)
ir           no       0.60% on the top's cells alone: no engine power was counted (below); the
             verdict  check failed only on its pending row (second run)
drc          pass     3 of 3, on 864 of the die's 4,316 windows (6,493 s at -j 14); 585,449 markers
                      lie in the 18 rules that stock blocks break too, and are not judged
============ ======== ===========================================================================

Both the power and the IR checks take a hardened block's power from its own sign-off report. The
engine's report had been removed by the start of the stopped engine run, and the main run's power
check noted that the engine counted only with what its Liberty view states, which is nothing; the
second run's IR check then read 0.60%, the drop of the top's own cells. On the third layout, with
the same grid and the engines at 107 mW each, the drop was 2.42% on VDD and 2.82% on VSS (run
*cluster signoff 2*), and that figure stands for the top.

Flat timing of the top with both netlists and sign-off's parasitics (``scripts/flat_timing.sh
ldpc_cluster``, on this run's layout and the engine's layout of run *engine route 2*, as the stopped
engine run had exported and extracted it before the flat sessions began)::

    mode   corner  setup_wns  setup_tns  hold_wns  hold_from -> hold_to
    func   SS      -40.1      -147.3     29.9      (inside u_engine6, scan path)
    func   TT      70.3       0.0        21.6      (inside u_engine0, scan path)
    func   FF      85.7       0.0        11.2      (inside u_engine0, scan path)
    shift  SS      600.0      0.0        29.9
    shift  TT      746.9      0.0        21.6
    shift  FF      818.0      0.0        11.2
    func   SS  dec_clk  insertion 640.1  skew 221.4   (FF: 432.3, 147.7)
    func   SS  trunk 199.5 to 231.3 ps to the engine pins, engine share 408.5 to 408.8 ps

Hold now meets in every flat session (it missed by 13.1 ps at FF in run *cluster signoff 2*), and
the top's own register-to-register paths no longer lead the hold list. The setup miss at SS runs
from ``pair_iter_cap[20]_reg`` to ``u_engine7/cfg_iter_cap_q[2]_reg``: the routed trunk reaches
``u_engine7`` at 199.5 ps and ``u_engine3`` at 231.3 ps, where the clock-tree stage had all eight
within 2.4 ps, so the registers of ``u_engine7`` capture 30 ps early. The top alone, with the
engines' Liberty views, meets it by 10.8 ps.
