Runs
====

Each row is a run that decided something. Setup and hold are at aged SS with OCV and
uncertainty; before the clock tree they use ideal clocks, and every figure rests on the SRAM
macros' typical-only views, so all are estimates. Overflow is the global router's, area the
standard-cell area (utilization is over the core less the macros).

========================== ========== ======== ======= ======== ========== ===== ====================== ==========================================
run                        level      stage    WNS ps  TNS ps   hold ps    over  area                   record
========================== ========== ======== ======= ======== ========== ===== ====================== ==========================================
engine place 1             engine     place    +10.4   0        -9.5 ideal 0     9,046 um2 (47.45%)     engine_place_1.rst
layout check, bad input    engine     place    n/a     n/a      n/a        n/a   n/a                    layout_check_bad_input.rst
engine place 2, stopped    engine     place    -3,030  -1.2e7   n/a        n/a   n/a                    engine_place_2.rst
engine place 2, retry      engine     place    +29.9   0        10.1 ideal 0     8,668 um2 (45.02%)     engine_place_2.rst
engine place 3             engine     place    +35.9   0        10.0 ideal 0     7,992 um2 (45.74%)     engine_place_3.rst
engine place 4             engine     place    +18.9   0        10.0 ideal 0     7,829 um2 (45.69%)     engine_place_4.rst
cluster place 1            cluster    place    -254.3  -5,874   26.8 ideal n/a   n/a                    cluster_place_1.rst
cluster place 2            cluster    place    -109.8  -109.8   26.8 ideal 0     2,682 um2 (2.43%)      cluster_place_2.rst
cluster place 3, RTL trial cluster    place    -70.6   -83.6    16.6 ideal n/a   n/a                    cluster_place_3.rst
cluster check, bad input   cluster    pdn      n/a     n/a      n/a        n/a   n/a                    cluster_check_bad_input.rst
cluster place 4            cluster    place    +10.7   0        16.6 ideal 0     2,183 um2              cluster_place_4.rst
scan and reset checks 1    both       place    n/a     n/a      n/a        n/a   n/a                    scan_checks_1.rst
engine cts 1               engine     cts      -771.8  -4.7e5   -857.8     n/a   n/a                    engine_cts_1.rst
engine route 1             engine     route    +67.0   0        -51.8      0     9,291 um2 (51.23%)     engine_route_1.rst
engine signoff 1           engine     signoff  -20.0   -449     +11.7      0     9,135 um2              engine_signoff_1.rst
cluster route 1, stopped   cluster    route    -22.7   -22.7    +14.5      0     n/a                    cluster_route_1.rst
engine floor 2, CI         engine     global   n/a     n/a      n/a        n/a   7,372 um2 (36.55%)     engine_floor_2.rst
engine eco 1, trial        engine     eco      +6.1    0        +5.4       0     n/a                    engine_eco_1.rst
engine route 2             engine     route    +5.2    0        +0.2       0     9,214 um2 (45.69%)     engine_route_2.rst
engine signoff 2           engine     signoff  +5.2    0        +9.1       0     9,051 um2              engine_signoff_2.rst
cluster route 2            cluster    route    +10.5   0        -44.4      0     3,117 um2 (2.22%)      cluster_route_2.rst
cluster signoff 1, part    cluster    signoff  -19.0   -130     -37.2      0     n/a                    cluster_signoff_1.rst
cluster route 3, trials    cluster    global   n/a     n/a      n/a        n/a   n/a                    cluster_route_3.rst
cluster route 3            cluster    route    +11.5   0        -19.8      0     3,389 um2 (2.41%)      cluster_route_3.rst
cluster signoff 2, split   cluster    signoff  -0.2    -0.2     -12.6      0     n/a                    cluster_signoff_2.rst
cluster route 4            cluster    route    +5.2    0        +26.9      0     n/a                    cluster_route_4.rst
cluster signoff 3, split   cluster    signoff  +10.8   0        +38.0      0     n/a                    cluster_signoff_3.rst
engine signoff 3           engine     signoff  +5.2    0        +9.1       0     9,051 um2              engine_signoff_3.rst
cluster route 5, ECO       cluster    eco      +26.1   0        +34.8      0     n/a                    cluster_route_5.rst
cluster grid 1, estimates  cluster    pdn      n/a     n/a      n/a        n/a   n/a                    cluster_grid_1.rst
cluster route 6, grid      cluster    eco      +8.1    0        +27.8      0     n/a                    cluster_route_6.rst
cluster signoff 4, two     cluster    signoff  +27.0   0        +34.7      0     2,864 um2              cluster_signoff_4.rst
engine signoff 4, rebuilt  engine     signoff  +5.2    0        +9.1       0     9,051 um2              engine_signoff_4.rst
cluster route 7, rebuilt   cluster    eco      +6.9    0        +27.8      0     n/a                    cluster_route_7.rst
cluster signoff 5, record  cluster    signoff  +26.3   0        +34.7      0     2,864 um2              cluster_signoff_5.rst
engine signoff 5, rebuilt  engine     signoff  +5.2    0        +9.1       0     9,051 um2              engine_signoff_5.rst
cluster route 8, dispatch  cluster    eco      +6.6    0        +32.3      0     n/a                    cluster_route_8.rst
engine eco 2, slew trial   engine     eco      +5.0    0        +27.8      n/a   n/a                    engine_eco_2.rst
cluster signoff 6, two     cluster    signoff  +7.9    0        +35.8      0     2,871 um2              cluster_signoff_6.rst
engine signoff 6, mutants  engine     signoff  n/a     n/a      n/a        n/a   n/a                    engine_signoff_6.rst
engine signoff 7, bench    engine     signoff  n/a     n/a      n/a        n/a   n/a                    engine_signoff_7.rst
handoff trial 1            both       handoff  n/a     n/a      n/a        n/a   n/a                    handoff_trial_1.rst
engine cts 2, trials       engine     cts      n/a     n/a      n/a        n/a   n/a                    engine_cts_2.rst
cluster grid 2, trial      cluster    route    -75.2   -677.5   +23.5      0     n/a                    cluster_grid_2.rst
engine route 3, own tree   engine     eco      +6.1    0        -4.9       0     9,840 um2 (48.79%)     engine_route_3.rst
engine signoff 8           engine     signoff  +6.1    0        -2.3       0     9,677 um2              engine_signoff_8.rst
engine cts 3, repeater     engine     global   +3.4    0        -7.0       0     n/a                    engine_cts_3.rst
cluster signoff 7, func    cluster    signoff  n/a     n/a      n/a        n/a   n/a                    cluster_signoff_7.rst
cluster route 9, rebuilt   cluster    eco      +16.9   0        -5.0       0     n/a                    cluster_route_9.rst
cluster signoff 8, timing  cluster    signoff  +16.9   0        +4.7       0     n/a                    cluster_signoff_8.rst
engine eco 3, post-route   engine     eco      +5.1    0        +4.6       0     n/a                    engine_eco_3.rst
cluster trunk 1, wide      cluster    route    n/a     n/a      n/a        0     n/a                    cluster_trunk_1.rst
cluster eco 1, post-route  cluster    route    +4.9    0        +20.1      0     n/a                    cluster_eco_1.rst
engine signoff 9           engine     signoff  +6.1    0        +8.2       0     9,649 um2 (48.65%)     engine_signoff_9.rst
release 1, make signoff    both       signoff  n/a     n/a      n/a        n/a   n/a                    release_1.rst
cluster route 10, by hand  cluster    signoff  +16.4   0        +17.9      0     n/a                    cluster_route_10.rst
cluster eco 2, post-route  cluster    signoff  +14.0   0        +17.9      0     n/a                    cluster_eco_2.rst
engine eco 4, margin       engine     signoff  +5.4    0        +7.1       0     n/a                    engine_eco_4.rst
release 2, make signoff    both       signoff  -0.013  -0.013   +8.2       0     2,912 um2 (top)        release_2.rst
closure 1, make signoff    both       signoff  +27.0   0        +23.4      0     2,929 um2 (top)        closure_1.rst
closure 2, engine only     engine     signoff  +3.8    0        +5.1       0     10,458 um2 (51.85%)    closure_2.rst
engine eco 5, port nets    engine     eco      +4.1    0        -0.4       0     n/a                    engine_eco_5.rst
engine eco 6, second pass  engine     eco      -0.4    -0.4     +5.9       0     n/a                    engine_eco_6.rst
closure 3, top             cluster    signoff  +28.8   0        +15.2      0     2,965 um2 (top)        closure_3.rst
closure 4, both            both       signoff  +4.9    0        +16.0      0     2,968 um2 (top)        closure_4.rst
closure 5, engine route    engine     route    -30.2   n/a      +16.2      0     10,426 um2 (51.69%)    closure_5.rst
tree trial 1               engine     global   n/a     n/a      n/a        n/a   n/a                    tree_trial_1.rst
closure 6, engine route    engine     route    -10.3   n/a      +0.4       0     n/a                    closure_6.rst
port repair trial 1        cluster    eco      -6.9    n/a      +6.4       0     n/a                    port_repair_trial_1.rst
area trial 3               engine     cts      +13.6   n/a      +13.0      n/a   10,018 um2 (49.67%)    area_trials.rst
closure 7, engine route    engine     route    -6.7    n/a      +7.1       0     n/a                    closure_7.rst
closure 7, lifted guides   engine     route    -3.9    n/a      +7.4       0     n/a                    closure_7.rst
closure 8, engine tree     engine     cts      +13.4   0        +12.9      n/a   9,668 um2 (47.94%)     closure_8.rst
closure 8, global route    engine     route    +3.0    0        +0.5       0     n/a                    closure_8.rst
========================== ========== ======== ======= ======== ========== ===== ====================== ==========================================
