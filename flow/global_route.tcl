# Global route, then repair of slew, setup and hold on the routed estimates
set ::env(FLOW_CORNERS) "slow fast"
source [file dirname [info script]]/open.tcl
open_checkpoint 6_cts
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_dont_use $kit_dont_use

set_routing_layers -signal M2-$level_top_layer($design) -clock $level_clock_layers($design)
set_global_routing_layer_adjustment M2-$level_top_layer($design) $level_route_adjustment($design)

# Each clock net's pins, as instance/pin and position, and its route guides
proc clock_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName] [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]]
    }
    return [lsort $pins]
}

proc save_clock_guides {} {
    set saved [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        dict set saved [$net getName] [list [clock_net_pins $net] $guides]
    }
    return $saved
}

# A net whose pins moved, or that repair changed, keeps the guides of its last route.
proc restore_clock_guides {saved} {
    set block [ord::get_db_block]
    set restored 0
    set kept {}
    dict for {name entry} $saved {
        lassign $entry pins guides
        set net [$block findNet $name]
        if {$net eq "NULL" || $net eq "" || [clock_net_pins $net] ne $pins || ![llength $guides]} {
            lappend kept $name
            continue
        }
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 congested term jumper
            set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $made setIsConnectedToTerm $term
            $made setIsJumper $jumper
        }
        incr restored
    }
    puts "global route: clock guides of the first route put back on $restored nets, [llength $kept] kept their own\
        [lrange $kept 0 9]"
}

pin_access
global_route -congestion_report_file $out/global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "global route: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair moves and adds cells, and the routes are then made again. Incremental routing around
# repair stopped the top with an edge usage of 65535 (GRT-0228).
# The top's routed nets came out slower than their global routes: 62 pins over the data slew at
# SS, the worst a 181 um net on the top's scan path at 202 ps (run cluster signoff 2). It takes a
# wider slew margin and a longest net of 120 um.
if {$design eq "ldpc_cluster"} {
    repair_design -slew_margin 25 -cap_margin 10 -max_wire_length 120
} else {
    repair_design -slew_margin 10 -cap_margin 10
}
# The top's margin is the widest: its routed clock lines came out up to 113 ps apart at FF where
# the global route's estimate had them balanced (run cluster signoff 1).
set hold_margin [expr {$design eq "ldpc_cluster" ? 45 : 15}]
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold_in_steps $hold_margin
detailed_placement
global_route -congestion_report_file $out/global_route_congestion_repaired.rpt -verbose
estimate_parasitics -global_routing

# The new routes leave some nets slower than repair saw them (scan_out[3] at 170 ps after the second
# route in run engine route 2), so slew, load and setup are repaired again on them. In the engine
# only the nets that repair touched are routed again: rounds that routed every net anew found new
# long routes each time, and the last one left a 40 fF net with 523 ps of slew and -123 ps of setup
# (run engine route 3), and rounds that did so again left nets 35 um long on guides of 400 um, 693 ps
# of slew at SS and setup -192.8 ps (run closure 6, second try). The top routes every net anew,
# since incremental routing around repair stopped it with GRT-0228.
#
# An incremental route that meets congestion tears up the nets that cross it, repaired or not, and
# routes them again off their clock layers: after three such rounds the root's clock net had 104 of
# its 206 um of guides below M5 and read 95.7 ps of slew at SS at its northern tap, and the guides of
# the clock wire above the leaf cells lay 7.21% below M5, against 2.74% when every net of that
# database was routed anew (run closure 6, first try). With -allow_congestion the root's net kept
# most of its guides on M5 and M6, but two second-level nets that no repair had touched still came
# out with 98.6 and 70.7 um of guides below M5, and the clock wire's guides lay 6.23% below M5 (run
# closure 6, third try).
#
# The clock nets' guides are therefore kept from this route, which repair was judged on, and put
# back after the rounds on every clock net whose pins have not moved (see restore_clock_guides).
set clock_guides [save_clock_guides]
set incremental [expr {$design ne "ldpc_cluster"}]
set slew_margin [expr {$design eq "ldpc_cluster" ? 25 : 10}]
set wire_limit [expr {$design eq "ldpc_cluster" ? {-max_wire_length 120} : {}}]
for {set round 1} {$round <= 3} {incr round} {
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "global route: round $round, $misses slew and load misses"
    if {$misses == 0} break
    if {$incremental} { global_route -start_incremental -allow_congestion }
    # The resizer routes its own changes on the global routes, which ended in congestion (GRT-0232)
    # in the first round of the top on the fourth engine layout (run release 1) and with an edge usage
    # of 65535 (GRT-0228) in the first round of the engine in run closure 8. Its changes stand, and
    # every net is routed anew after them. The incremental route is not ended then: its end aborted
    # on an assertion after that error (run closure 8, second try).
    set repaired 1
    if {[catch {repair_design -slew_margin $slew_margin -cap_margin 10 {*}$wire_limit} message]} {
        puts "global route: round $round, repair_design ended with $message"
        set repaired 0
    }
    if {[catch {repair_timing -setup -setup_margin 5 -repair_tns 100} message]} {
        puts "global route: round $round, repair_timing ended with $message"
        set repaired 0
    }
    if {!$repaired} {
        set incremental 0
    }
    detailed_placement
    # The incremental route cannot move the nets that repair left alone, and it once ended in
    # congestion (GRT-0116, run engine route 3); every net is then routed anew, and so are they in
    # the rounds after it. An incremental round on those new routes stopped the engine's repair with
    # an edge usage of 65535 (GRT-0229, run closure 5).
    if {!$incremental || [catch {global_route -end_incremental} message]} {
        if {$incremental} {
            puts "global route: round $round, incremental route failed: $message"
            set incremental 0
        }
        global_route -congestion_report_file $out/global_route_congestion_repaired.rpt -verbose
    }
    estimate_parasitics -global_routing
}

restore_clock_guides $clock_guides

puts "global route: after repair (timing on the rounds' own routes)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

check_antennas
global_connect
save_checkpoint 7_global_route
