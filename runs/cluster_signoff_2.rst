Top, second sign-off
====================

``signoff run signoff/ldpc_cluster.toml`` on the top of run *cluster route 3*, split into runs with
their own folders so that the DRC could have most of the cores: the function checks (``--only
lock,rtl,bench,coverage,mutants -j 6``, started while the top was routed), the DRC (``--only drc
-j 12``), the layout checks (every other check, ``-j 3``) and, once it was clear that the layout
run would not reach its timing checks before the landing, the timing checks in a run of their own
(``--only slack,electrical,clocks,macros,corners,sdc,constrained,exceptions -j 4``). The design
and gate-level checks ran once more after the RTL fix of commit 7ecbda4. No single run holds
every check, so there is no verdict.

The layout run was killed by the kernel for memory at about 17:58, in its IR check (its Python
process held 18 GB), while the DRC's twelve windows and three flat-timing sessions of about 6 GB
each ran beside it. Its checks up to power had reported; IR drop, LVS, routing, parasitics, levels
and goals were not run on this layout. They passed on the layout of run *cluster signoff 1*, which
has the same floorplan and power grid, but that is no verdict on this one.

============ ======== ===========================================================================
check        verdict  figure
============ ======== ===========================================================================
lock         pass
bench        pass     16 of 16 items
coverage     pass
mutants      pass     2 of 2 items (2,735 s)
rtl          pass     6 of 6 (the function run's rtl stopped on the missing final database; the
                      layout run's passed)
design       pass     14 of 14 after commit 7ecbda4; the layout run failed rtl/tool_switches on
                      three ``ifndef SYNTHESIS`` blocks that held the first-reset flag alone
gatesim      pass     24 of 24 runs (the layout run failed only its pending row, now removed)
crossings    pass     the fab_clk chain ends on no first stage (as above, pending row removed)
size         pass
structure    pass
equiv        pass     6 of 6
grid         pass     7 of 7
placement    pass     4 of 4
power        pass     4 of 4
antenna      n/a      the kit has no antenna rules
drc          pass     3 of 3 items, on 864 of the die's 4,316 windows (8,011 s); 586,322 markers
                      lie in the 18 rules that stock blocks break too, and are not judged
slack        FAIL     setup -0.24 ps at func SS (1 of 6,190 endpoints, llr_data[17] to
                      u_dispatch.g_pair[0].upstream_data[17]_reg); hold -12.6 ps at FF in both
                      modes (26 of 6,174 endpoints, pair_llr_data[76] to pair_llr_data[172])
electrical   FAIL     data slew over 90 ps on 62 pins at SS, 18 at TT, 28 at FF; the worst
                      place17602/A at 202 ps and scan_out[81] at 133 ps
corners      pass     11 of 11
clocks       pass     16 of 16
constraints  pass     sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3
macros       pass     the routed engine's LEF is the one the layout was made with (its pending
                      row, now removed, was the only item that failed)
lvs          pass     7 of 7 (in the later layout run, below)
parasitics   pass     3 of 3 (later layout run)
routing      pass     6 of 6 (later layout run)
ir           FAIL     2.42% on VDD (16.9 mV at u_engine6), 2.82% on VSS (19.7 mV at u_engine3),
                      against 1.5% (later layout run)
levels       FAIL     the engine's full report predates the RTL change of commit 7ecbda4
============ ======== ===========================================================================

Flat timing of the top with both netlists and sign-off's parasitics (``scripts/flat_timing.sh
ldpc_cluster``, on this run's layout and the engine's of run *engine signoff 2*):

::

    mode   corner  setup_wns  setup_tns  hold_wns  hold_tns  hold_from -> hold_to
    func   SS      -36.4      -1024.3    29.9      0.0       (engine 3, scan path)
    func   TT      74.1       0.0        15.7      0.0       pair_llr_data[76]_reg -> pair_llr_data[172]_reg
    func   FF      88.5       0.0        -13.1     -155.0    pair_llr_data[76]_reg -> pair_llr_data[172]_reg
    shift  SS      607.6      0.0        29.9      0.0
    shift  FF      815.8      0.0        -13.1     -155.0
    func   SS  dec_clk  insertion 650.3  skew 231.6   (FF: 440.4, 147.2)
    func   SS  trunk 208.5 to 241.5 ps to the engine pins, engine share 408.5 to 408.8 ps

The setup miss at SS runs from ``llr_data[17]`` to ``u_dispatch.g_pair[0].upstream_data[17]_reg``.
The trunk's spread of 33 ps between engines is its routed form: the clock-tree stage read 264.6 to
267.0 ps for the same lines on its estimate.

Layout checks, second try
-------------------------

The checks that the killed run had not reached ran again on the same layout, alone beside the
flow's rebuild of the top (``--only ir,lvs,routing,parasitics,levels,goals -j 3``, 1 h 41 min):
LVS, parasitics and routing passed; IR drop failed; levels failed because the engine's last full
report was written before the RTL change of commit 7ecbda4; goals read no bench figure, since the
bench was not in the run.

The solver's files (ir/NET.voltage.csv and NET.current.csv) show where the drop lies. Each engine
has one node, and on each of its 44 M6 supply straps the solver draws the strap's whole current,
about 3.5 mA, at the point nearest the engine's centre; the strap's 4 to 7 um from there to the
top's nearest M6-M7 vias (0.288 um wide, 0.38 ohm a square) drop 13 of u_engine6's 16.9 mV. In the
engine the cells draw the current along the strap. ``scripts/ir_blocks.py`` takes that segment off
and adds the engine's own 0.30%::

    net  top cells         grid at the engines' vias   with the engine's own drop
    VDD  4.67 mV (0.67%)   0.64% to 1.19%              0.95% to 1.50%
    VSS  8.56 mV (1.22%)   0.90% to 1.56%              1.20% to 1.87%

The requirements allow 2% per rail, shared between the levels (1.5% for the top, 0.5% for the
engine): the totals are within 2%, and the grid at u_engine4 (1.56%) and u_engine6 (1.51%) is over
the top's share on VSS. Of the solver's I2R
loss in wires on VDD, the engines' straps hold 66%, M8 17%, M7 9% and M9 7%; the engines draw about
3 W/mm2 under a mesh of 1.6 um straps on an 8 um pitch.

