# Timing and slew ECO on the routed database: threshold-voltage swaps against the extracted parasitics
#
# Only swaps between flavours of one cell are allowed, since they keep every pin shape and need
# no new routing. A detailed route after global_route -end_incremental rerouted every net of the
# engine and stopped at 29 GB with over a million violations, so buffers and resizing stay with
# the stages before routing. In this session the router's callbacks took the wires off every net
# of a swapped cell, so the session only chooses the swaps and writes them to a list, and
# flow/eco_apply.py makes them on the routed database without the router.
set ::env(FLOW_CORNERS) "slow fast"
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/extract.tcl
open_checkpoint 8_route
rename_nets_apart
set ::clock_tree_built 1
read_constraints
set_dont_use $kit_dont_use
set block [ord::get_db_block]

extract_routed eco_before
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The resizer's swaps report to the global router, which must be loaded first.
set_routing_layers -signal M2-$level_top_layer($design) -clock $level_clock_layers($design)
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence vt_swap -repair_tns 100

# Slew: the driver of each pin over the limit takes its SLVT flavour, in rounds until none is left
# that can be swapped.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin] && $pin ni $pins} {
            lappend pins $pin
        }
    }
    return $pins
}

proc pin_driver {pin} {
    set slash [string last / $pin]
    if {$slash < 0} {
        return ""
    }
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
        error "eco: no cell for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {[$iterm isOutputSignal]} {
        return $inst
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

for {set round 1} {$round <= 3} {incr round} {
    set violators [slew_violators]
    set drivers {}
    foreach pin $violators {
        set driver [pin_driver $pin]
        if {$driver eq "" || $driver in $drivers} continue
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$driver getMaster] getName] -> base]} continue
        set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$faster eq "NULL"} continue
        $driver swapMaster $faster
        lappend drivers $driver
    }
    puts "eco: slew round $round, [llength $violators] pins over the limit, [llength $drivers] drivers swapped"
    if {![llength $drivers]} break
}

# Hold: on each path under the hold margin, one cell of the data path takes a slower flavour (SL
# to L, or either to R), in rounds until no path is left under it or no cell can be slowed. A cell
# is slowed only where the setup slack through it leaves room, and keeps its flavour where the
# swap would take a pin that it drives over the slew limit. Slower flavours are the kit's flavours
# of the same cell, so no footprint, pin or wire changes.
set hold_margin 4.0
set setup_room 40.0
set slew_room 85.0
# Setup slack at a cell's output pin, and the worst slew on the pins that it drives, in ps (the
# unit that get_property gives). The pins are the timer's own, taken from the hold path, since
# the database's names of the top's cells carry escapes that a name lookup does not undo.
proc setup_slack {pin} {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} { return 1e9 }
    expr {min($slack, 1e9)}
}

proc driven_slew {pin} {
    set worst 0.0
    set loads [$pin connected_pin_iterator]
    while {[$loads has_next]} {
        set load [$loads next]
        if {[sta::pin_direction $load] ne "input"} continue
        set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    $loads finish
    return $worst
}

proc slower_masters {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavour]} { return {} }
    set order [expr {$flavour eq "SL" ? {R L} : {R}}]
    set masters {}
    foreach slower $order {
        set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$slower]
        if {$master ne "NULL"} { lappend masters $master }
    }
    return $masters
}

# The timer's path objects do not outlive a swap, so each round reads its paths whole first.
proc hold_path_cells {margin} {
    set found {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max [expr {$margin * 1e-12}] -sort_by_slack] {
        # Data-path cells back from the endpoint to the launching register, port or engine pin,
        # each with its output pin on the path. Registers keep their flavour: a slower flop has a
        # longer setup time at its own input, which the slack at its output does not show, and
        # the timer's incremental update after a flop's swap read a setup slack of -1,356 ps that
        # a full update of the same swaps did not (third layout of the top).
        set pins [[$path_end path] pins]
        set cells {}
        foreach pin [lrange $pins 1 end] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} break
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} break
            if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]} break
            if {[$iterm isOutputSignal]} { lappend cells [list $inst $pin] }
        }
        lappend found [list [get_full_name [lindex $pins 0]] [expr {[$path_end slack] * 1e12}] $cells]
    }
    return $found
}

set hold_swapped {}
for {set round 1} {$round <= 12} {incr round} {
    set paths [hold_path_cells $hold_margin]
    set tried {}
    set slowed 0
    foreach path $paths {
        lassign $path endpoint path_slack cells
        # The cell with the most setup room goes first.
        set ranked [lsort -real -decreasing -index 2 [lmap cell $cells {
            list {*}$cell [setup_slack [lindex $cell 1]]
        }]]
        if {$path eq [lindex $paths 0]} {
            puts [format "eco: hold round %d, worst path %.1f ps to %s through %s" $round $path_slack $endpoint \
                [join [lmap entry $ranked {format "%s (%s, setup %.1f ps)" [get_full_name [lindex $entry 1]] \
                    [[[lindex $entry 0] getMaster] getName] [lindex $entry 2]}] ", "]]
        }
        foreach entry $ranked {
            lassign $entry inst pin
            if {$inst in $tried} continue
            # Earlier swaps of the round may have taken setup slack from this cell.
            if {[setup_slack $pin] < $setup_room} continue
            lappend tried $inst
            set before [$inst getMaster]
            set done 0
            foreach master [slower_masters $inst] {
                $inst swapMaster $master
                if {[driven_slew $pin] <= $slew_room && [setup_slack $pin] >= $setup_room / 2} {
                    set done 1
                    break
                }
                $inst swapMaster $before
            }
            if {$done} {
                incr slowed
                if {$inst ni $hold_swapped} { lappend hold_swapped $inst }
                break
            }
        }
    }
    puts [format "eco: hold round %d, %d paths under %.1f ps, %d cells slowed" \
        $round [llength $paths] $hold_margin $slowed]
    if {!$slowed} break
}
puts "eco: [llength $hold_swapped] cells slowed for hold"
sta::find_timing -full_update
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1

# The swaps, for flow/eco_apply.py. Timing after them is read on the parasitics extracted before,
# since no wire changes.
set list [open $out/eco_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $masters_before [$inst getName]] ne $master} {
        puts $list "[$inst getName] $master"
        incr swapped
    }
}
close $list
puts "eco: $swapped cells swapped to another flavour"

puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
