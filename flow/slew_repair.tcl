# Procedures of the post-route repair stages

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
proc clock_sink_pins {} {
    global kit_macros
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]] || (![$master isSequential] && [$master getName] ni $kit_macros)} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![$iterm isClocked]} continue
            lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $sinks
}

# The running stage's name, for its log lines
proc stage_name {} {
    return [file rootname [file tail [info script]]]
}

# Data slew limit at every corner and clock slew limit at typical, in ps
set data_slew_limit 90.0
set clock_slew_limit 60.0

proc report_state {label} {
    global clock_sinks data_slew_limit clock_slew_limit
    set stage [stage_name]
    puts "$stage: $label"
    foreach corner {slow typical fast} {
        set pins [slow_pins $corner $data_slew_limit]
        set worst [lrange $pins 0 1]
        puts [format "%s:   %-7s %3d pins over %.0f ps, worst %s" $stage $corner [expr {[llength $pins] / 2}] \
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
    puts [format "%s:   clock pins at typical over %.0f ps: %d registers and %d memory pins of %d, worst %s %.1f ps" \
        $stage $clock_slew_limit [dict get $over register] [dict get $over memory] [llength $clock_sinks] $worst_pin $worst_slew]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s:   %-7s setup %.1f ps, hold %.1f ps" $stage $corner \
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

# Each cell's master and location, to find what a repair adds, resizes or moves
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}

# New, resized and moved cells, legalized with every other cell locked around them
proc legalize_changed {cells_before} {
    set block [ord::get_db_block]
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
            error "[stage_name]: legalization moved the locked cell $name"
        }
    }
    set counts {added 0 resized 0 moved 0}
    dict for {name kind} $changed {
        dict incr counts $kind
    }
    puts "[stage_name]: [dict get $counts added] cells added, [dict get $counts resized] resized,\
        [dict get $counts moved] moved by the repair"
    return $changed
}

# Wires off every net whose pins changed or moved, and new global routes for them
proc reroute_changed {changed} {
    set block [ord::get_db_block]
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
    puts "[stage_name]: [dict size $rerouted] nets with new global routes"
    global_route -end_incremental -allow_congestion -verbose
}

# An incremental route can stop on a pin without an access point (DRT-1231), on a net that the
# repair did not touch. That net loses its wires too, and the route starts again. The router
# keeps the failed attempt's shapes in memory until pin_access reads the database afresh.
proc route_unwired {report} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $report -via_in_pin_bottom_layer M5 -via_in_pin_top_layer M6 \
                -droute_end_iter 64 -or_seed 1 -verbose 1
        } message]
        set route_log [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
            error "[stage_name]: detailed route failed: $message"
        }
        set slash [string last / $pin_name]
        set net [[[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] \
            findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        puts "[stage_name]: $pin_name has no access point, [$net getName] is routed again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        pin_access -via_in_pin_bottom_layer M5 -via_in_pin_top_layer M6
    }
    puts "[stage_name]: [detailed_route_num_drvs] router violations"
}

set clock_sinks [clock_sink_pins]
