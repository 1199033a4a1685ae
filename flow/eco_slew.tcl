# Post-route repair on the routed database: buffers and larger drivers on the nets over the slew
# limits, and hold buffers on the paths under the hold margin, read on the extracted wires. The
# changed nets get new global routes, and then every signal net is routed again on its guides.
# Routing only the changed nets, with the other wires kept, stopped at the detailed router's
# connectivity check on 9,845 nets that the repair had not touched (run engine eco 2); with every
# wire removed there is no kept wiring left to disagree with the guides. The stage comes before
# the flavour swaps of flow/eco.tcl, which then read the final wires.
set ::env(FLOW_CORNERS) "slow typical fast"
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/extract.tcl
open_checkpoint [expr {[info exists ::env(ECO_SLEW_SOURCE)] ? $::env(ECO_SLEW_SOURCE) : "8_route"}]
rename_nets_apart
set ::clock_tree_built 1
read_constraints
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# Slew of a pin in one corner, rising or falling, in ps
proc pin_slew {pin corner} {
    set vertex [lindex [$pin vertices] end]
    set scenes [sta::find_scenes $corner]
    expr {max([$vertex slew_scenes_string rise $scenes max 0 3], [$vertex slew_scenes_string fall $scenes max 0 3])}
}

# The timer's pin and net for a name as the reports print it
# A register's name carries escaped brackets in the timer, a macro's bus pin a plain bit index.
proc named_pin {name} {
    if {[string first / $name] < 0} {
        return [sta::get_port_pin_error pin $name]
    }
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
        return $pin
    }
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pins]} {
        error "eco_slew: no pin $name"
    }
    return $pins
}

proc named_net {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    if {$slash < 0} {
        set net [[$block findBTerm $name] getNet]
    } else {
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
    return [get_nets [$net getName]]
}

# Pins whose slew in one corner passes a threshold, as name and slew pairs
proc slow_pins {corner threshold} {
    sta::redirect_string_begin
    report_check_types -max_slew -scenes $corner -max_count 2000 -digits 2
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-?[\d.]+ \((VIOLATED|MET)\)} $line -> name slew] && $slew > $threshold} {
            lappend found $name $slew
        }
    }
    return $found
}

# Register and memory clock pins, where the clock slew limit is judged
set clock_sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] || (![$master isSequential] && [$master getName] ni $kit_macros)} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![$iterm isClocked]} continue
        lappend clock_sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
}

# Data slew limit at every corner and clock slew limit at typical, in ps
set data_slew_limit 90.0
set clock_slew_limit 60.0

proc report_state {label} {
    global clock_sinks data_slew_limit clock_slew_limit
    puts "eco_slew: $label"
    foreach corner {slow typical fast} {
        set pins [slow_pins $corner $data_slew_limit]
        set worst [lrange $pins 0 1]
        puts [format "eco_slew:   %-7s %3d pins over %.0f ps, worst %s" $corner [expr {[llength $pins] / 2}] \
            $data_slew_limit [expr {[llength $worst] ? "[lindex $worst 0] [lindex $worst 1] ps" : "none"}]]
    }
    set over {register 0 memory 0}
    set worst_slew 0.0
    set worst_pin ""
    foreach pin $clock_sinks {
        set slew [pin_slew $pin typical]
        if {$slew > $clock_slew_limit} {
            dict incr over [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "memory" : "register"}]
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "eco_slew:   clock pins at typical over %.0f ps: %d registers and %d memory pins of %d, worst %s %.1f ps" \
        $clock_slew_limit [dict get $over register] [dict get $over memory] [llength $clock_sinks] $worst_pin $worst_slew]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "eco_slew:   %-7s setup %.1f ps, hold %.1f ps" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
}

proc wire_length {} {
    utl::redirectStringBegin
    report_wire_length -summary -detailed_route
    set text [utl::redirectStringEnd]
    set total 0.0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*M\d+\s+([\d.]+)um} $line -> length]} {
            set total [expr {$total + $length}]
        }
    }
    return $total
}

extract_routed slew_before
report_state "before repair"
set wire_before [wire_length]

# Cells as they were, to find what the repair adds, resizes or moves
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal M2-$level_top_layer($design) -clock $level_clock_layers($design)
set_global_routing_layer_adjustment M2-$level_top_layer($design) $level_route_adjustment($design)
remove_fillers

# The incremental router takes the routed wires as blockages. Without -allow_congestion, an
# overflow makes it tear up the wires of every net that crosses the congested cells, and those
# nets go back to the detailed router too.
global_route -start_incremental -allow_congestion

# Repaired nets are estimated from placement, and every other net keeps its extracted parasitics.
est::set_parasitics_src placement

# Repair, in rounds
# A net goes to the repair when one of its pins comes within 15 ps of the data slew limit at any
# corner, or a clock sink within 5 ps of the clock slew limit at typical. With 5 ps on data too,
# the full route after the repair took three pins of one 26-sink net that the repair had left
# alone to 91.1 ps at FF (run engine signoff 9). Clock nets take
# SLVT buffers only, like the tree, and a margin of 40%, since their limit is judged at typical
# and the repair reads the slow corner. Data nets take repeaters every 50 um, for the scan outputs
# that were left driven across the engine's height. The resizer judges a net on its own estimate
# of the wire, which read one net's 25 um branch as under the limit where the routed slew was
# 99 ps, so a data net still over the limit in a later round gets a wider margin. Repeaters every
# 30 um on every data net instead read setup at SS as -17.0 ps against +5.2 ps before. A net that
# ends on a port takes repeaters every 20 um: the port lies on the die's edge, where the route to
# it detours, and scan_out[4]'s last 47 um, estimated under the limit, routed as 84 um and read
# 102.5 ps at SS (run closure 2).
set port_repeater_distance 20.0
set slower_buffers [get_lib_cells {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_R INV*}]
for {set round 1} {$round <= 3} {incr round} {
    set clock_nets {}
    set data_nets {}
    foreach corner {slow typical fast} {
        foreach {name slew} [slow_pins $corner [expr {$data_slew_limit - 15.0}]] {
            set net [named_net $name]
            if {[sta::is_clock [named_pin $name]]} {
                dict set clock_nets [get_full_name $net] $net
            } else {
                dict set data_nets [get_full_name $net] $net
            }
        }
    }
    foreach pin $clock_sinks {
        if {[pin_slew $pin typical] > $clock_slew_limit - 5.0} {
            set net [get_nets -of_objects $pin]
            dict set clock_nets [get_full_name $net] $net
        }
    }
    puts "eco_slew: round $round, [dict size $clock_nets] clock nets and [dict size $data_nets] data nets to repair"
    if {![dict size $clock_nets] && ![dict size $data_nets]} break

    set_dont_use $slower_buffers
    dict for {name net} $clock_nets {
        rsz::repair_net_cmd $net [sta::distance_ui_sta 1000.0] 40.0 20.0
    }
    unset_dont_use $slower_buffers
    set_dont_use $kit_dont_use
    set data_margin [expr {15.0 + 20.0 * ($round - 1)}]
    dict for {name net} $data_nets {
        set distance [expr {[llength [[sta::sta_to_db_net $net] getBTerms]] ? $port_repeater_distance : 50.0}]
        rsz::repair_net_cmd $net [sta::distance_ui_sta $distance] $data_margin 10.0
    }
}
report_state "after the slew repair, repaired nets estimated"

# Hold: buffers on the paths under the margin, setup kept. The last route left one scan path at
# -2.3 ps at FF in sign-off (run engine signoff 8), a register's output straight into the next
# register's scan input, which a flavour swap cannot slow since registers keep their flavour. This
# session reads that path 2.6 ps worse than sign-off does.
set post_route_hold_margin 5.0
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $post_route_hold_margin -setup_margin 0
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
report_state "after the hold repair, repaired nets estimated"

# New, resized and moved cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        dict set changed $name added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        dict set changed $name resized
    } elseif {[lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
        dict set changed $name moved
    }
}

# Legalization moves only new and resized cells: every other cell is locked around it.
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $changed $name] && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
        error "eco_slew: legalization moved the locked cell $name"
    }
}
set counts {added 0 resized 0 moved 0}
dict for {name kind} $changed {
    dict incr counts $kind
}
puts "eco_slew: [dict get $counts added] cells added, [dict get $counts resized] resized,\
    [dict get $counts moved] moved by the repair"

# Wires off every net whose pins changed or moved
set rerouted {}
dict for {name kind} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_slew: [dict size $rerouted] nets with new global routes"
global_route -end_incremental -allow_congestion -verbose

# Every other signal net loses its wires too and is routed again on its kept guides.
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unwired
}
puts "eco_slew: wires taken off $unwired more nets, which keep their guides"

# An incremental route can stop on a pin without an access point (DRT-1231), on a net that the
# repair did not touch. That net loses its wires too, and the route starts again. The router
# keeps the failed attempt's shapes in memory until pin_access reads the database afresh.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $out/eco_slew_drc.rpt -via_in_pin_bottom_layer M5 -via_in_pin_top_layer M6 \
            -droute_end_iter 64 -or_seed 1 -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
        error "eco_slew: detailed route failed: $message"
    }
    set slash [string last / $pin_name]
    set net [[[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] \
        findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    puts "eco_slew: $pin_name has no access point, [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    pin_access -via_in_pin_bottom_layer M5 -via_in_pin_top_layer M6
}
puts "eco_slew: [detailed_route_num_drvs] router violations"

check_antennas -report_file $out/eco_slew_antennas.rpt
global_connect

# Extraction drops the router's patches from the wires, which left 18,636 M2 minimum-area
# violations in sign-off's routing check, so the checkpoint is written first.
save_checkpoint 9_slew

extract_routed slew_after
report_state "after routing"
puts [format "eco_slew: wire length from %.1f um to %.1f um" $wire_before [wire_length]]
