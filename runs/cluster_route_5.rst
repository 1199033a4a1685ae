Top, fifth layout: the trunk balanced by ECO
============================================

The ECO stage run again on the routed database of run *cluster route 4* (flow of commit 840569e,
``make eco`` then ``make gds route_report DESIGN=ldpc_cluster FLOW_THREADS=8 -o engine-views``),
with the top's own ECO steps (``flow/eco_ldpc_cluster.tcl``) ahead of its setup repair:

- the trunk balance: on the routed extraction at aged SS, the buffers of each early engine line
  take slower flavours, one swap at a time, until its engine pin is within 1.5 ps of the latest
  (``u_engine3``); then each register line whose group's mean arrival lies below the mean of all
  the top's registers is slowed the same way, measured at its tap;
- 50 ps more setup uncertainty at the engine clock pins for the setup repair (80 ps in all), the
  difference between flat timing and the top's timing on the engines' Liberty views on the path
  that missed flat in run *cluster signoff 3* (-40.1 against +10.8 ps); the views leave out the
  derates on the engine's own clock tree and input paths.

The trunk
---------

Engine pins at aged SS, late arrival in ps (flow's reading)::

    engine        0      1      2      3      4      5      6      7
    before      209.8  206.2  229.0  231.0  221.1  219.3  226.9  199.2
    after       231.0  230.8  229.0  231.0  231.7  229.9  231.2  230.8
    FF before   148.8  145.9  164.2  166.9  158.5  158.2  163.7  140.3
    FF after    157.2  156.2  164.2  166.8  163.2  162.8  165.3  152.3

Ten engine-line buffers were swapped (SL to L or R), eleven register-line buffers: the register
groups' means were 529.2 (dec_clk_regs0, the LLR input registers) to 603.4 ps against a mean of all
registers of 583.4 ps; regs0 rose by 54.9 ps, regs1 by 22.0 ps and regs8 by 34.6 ps, and regs4 and
regs5, above the mean, keep theirs. A swap to R adds about 12.7 ps to an engine-line stage and
16.4 ps to a register-line stage at SS, a third of that at FF, so the spread at FF fell less
(26.6 to 14.5 ps).

Figures
-------

=============================================== ================= ===============
point                                           setup WNS         hold WNS
=============================================== ================= ===============
routed, before the ECO stage                    -9.5 ps           +26.9 ps
after the trunk balance, with 80 ps at engines  -12.9 ps          +28.1 ps
after the ECO stage, with 80 ps at engines      +8.0 ps           +28.1 ps
final report (constraints' 30 ps everywhere)    +30.8 ps          +28.1 ps
=============================================== ================= ===============

The stage swapped 35 cells: 21 trunk buffers, 8 for setup and 6 slew drivers; no hold path was
under its 4 ps margin. Among the setup swaps the resizer's ``vt_swap`` took hold buffers
``HB4xp67_ASAP7_75t_R`` to ``BUFx4_ASAP7_75t_SL`` (seven of them; ten in run *cluster route
4*): Liberty gives the two the same footprint and the same outline, but their pin shapes differ by
a few nm, so such a swap is not a flavour swap as the ECO stage's comment says; sign-off's LVS and
routing checks passed on both layouts, and its DRC on the windows that it drew on the fourth.

Sign-off, timing and layout checks
----------------------------------

``signoff run signoff/ldpc_cluster.toml --only timing,lvs,routing -j 4`` (50 minutes):

============ ======== ===========================================================================
check        verdict  figure
============ ======== ===========================================================================
slack        pass     setup +26.1 ps at func SS (+10.8 ps in run *cluster signoff 3*), hold
                      +34.8 ps (+38.0 ps)
clocks       pass     every item; the pending row of port skew failed only because nothing failed
                      under it, and is gone
electrical   open     the same 6 pins over the data slew, the worst place18424/A at 121 ps
lvs, routing pass     7 of 7 and 6 of 6
sdc          pass     with constrained, exceptions, corners and parasitics
============ ======== ===========================================================================

Flat timing
-----------

``scripts/flat_timing.sh ldpc_cluster`` on this run's sign-off netlist and parasitics and those of
run *engine signoff 3*::

    mode   corner  setup_wns  setup_tns  hold_wns
    func   SS      +5.2       0.0        +29.9     (both inside u_engine1)
    func   TT      +70.3      0.0        +21.6
    func   FF      +85.7      0.0        +11.2     (inside u_engine0, scan path)
    shift  SS, TT, FF: setup +600.0 to +818.0, hold as func
    func   SS  dec_clk  insertion 640.7  skew 195.9  (TT 494.7 / 146.7, FF 432.3 / 136.0)
    func   SS  trunk 229.2 to 231.9 ps to the engine pins, engine share 408.5 to 408.8 ps

Setup now meets in every session (it missed by 40.1 ps at SS in run *cluster signoff 3*); the worst
path at SS is the engine's own (+5.2 ps, as in the engine alone). The trunk reaches the eight engine
pins within 2.7 ps of each other (31.8 ps before), at 229 to 232 ps against its 200 ps share, and
insertion and skew through both levels still miss (640.7 against 600 ps, 195.9 against 100 ps).
