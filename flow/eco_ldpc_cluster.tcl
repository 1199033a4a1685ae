# ECO steps of the top, sourced by flow/eco.tcl: the dec_clk trunk's lines balanced on the routed
# extraction ahead of the setup repair, and hold swaps after it. Every step swaps flavours of the
# same cell only, so that flow/eco_apply.py makes the swaps without new wires.

# Trunk balance. The clock-tree stage built the engine lines alike and tuned the register lines on
# its M5 estimate of clock wire; routed, the engine pins came out 199.2 to 231.0 ps at aged SS and
# the register groups' means 529.2 to 603.4 ps (run cluster route 4). Buffers of the early lines
# take slower flavours (SL to L or R, L to R), one at a time, the swap that comes nearest the goal
# without passing it by more than the tolerance, until the line is within it. No buffer can be
# made faster, so the goal of the engine lines is the latest engine pin, and that of the register
# lines the mean of all the top's registers as routed. A swap that takes the slew at the pins that
# the buffer drives over the slew room is not made.
set trunk_tolerance 1.5
set trunk_slew_room 45.0

# The engines' Liberty views leave out the derates on the engine's own clock tree and input paths:
# flat timing read a path into u_engine7 50.9 ps worse than the top did with the views (-40.1 ps
# against +10.8 ps at func SS, run cluster signoff 3). The setup repair times the paths into the
# engines with that much more uncertainty at their clock pins, on top of the constraints' 30 ps.
set engine_setup_uncertainty [expr {30.0 + 50.0}]

# Late rising dec_clk arrival at a pin in one scene, in ps
proc late_clock_arrival {pin scene} {
    sta::find_timing
    set found ""
    set paths [[lindex [[get_pins $pin] vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ dec_clk \^ } [$path tag] -> path_scene] || $path_scene ne $scene} continue
        set time [expr {[$path arrival] * 1e12}]
        if {$found eq "" || $time > $found} { set found $time }
    }
    $paths finish
    if {$found eq ""} { error "eco: no rising dec_clk arrival at $pin in $scene" }
    return $found
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
    }
    error "eco: [$inst getName] has no output"
}

# The trunk cells of one line, found by their names
proc line_cells {prefix} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if {[regexp "^${prefix}_(head|tap|end|line_\\d+|\\d+)\$" [$inst getName]]} { lappend cells $inst }
    }
    if {![llength $cells]} { error "eco: no trunk cells named ${prefix}_*" }
    return $cells
}

proc balance_line {name cells pin goal} {
    global trunk_tolerance trunk_slew_room
    set start [late_clock_arrival $pin slow]
    set now $start
    set swaps 0
    while {$now < $goal - $trunk_tolerance} {
        set best {}
        foreach inst $cells {
            set before [$inst getMaster]
            foreach master [slower_masters $inst] {
                $inst swapMaster $master
                set arrival [late_clock_arrival $pin slow]
                set slew [driven_slew [output_pin $inst]]
                $inst swapMaster $before
                if {$arrival > $goal + $trunk_tolerance || $slew > $trunk_slew_room} continue
                set miss [expr {abs($goal - $arrival)}]
                if {![llength $best] || $miss < [lindex $best 0]} { set best [list $miss $inst $master $arrival] }
            }
        }
        if {![llength $best]} break
        lassign $best miss inst master now
        $inst swapMaster $master
        incr swaps
    }
    puts [format "eco: trunk %s from %.1f to %.1f ps at SS (goal %.1f), %d swaps" $name $start $now $goal $swaps]
}

proc eco_level_clocks {} {
    global engine_setup_uncertainty
    set block [ord::get_db_block]
    set engines [lsort [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
    }]]
    set before_fast [lmap engine $engines { late_clock_arrival $engine/dec_clk fast }]

    # Engine lines
    set arrivals [lmap engine $engines { late_clock_arrival $engine/dec_clk slow }]
    set goal [tcl::mathfunc::max {*}$arrivals]
    foreach engine $engines {
        balance_line $engine [line_cells dec_clk_$engine] $engine/dec_clk $goal
    }

    # Register groups, each measured at its tap, whose offset to the group's registers no line swap
    # changes
    set groups {}
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        foreach iterm [[$clock getNet] getITerms] {
            if {[$iterm isOutputSignal] && [regexp {dec_clk_(regs\d+)} [[$iterm getInst] getName] -> group]} {
                dict lappend groups $group [$inst getName]/CLK
            }
        }
    }
    set total 0.0
    set count 0
    set offsets {}
    dict for {group pins} $groups {
        set late [lmap pin $pins { late_clock_arrival $pin slow }]
        set sum [tcl::mathop::+ {*}$late]
        set total [expr {$total + $sum}]
        incr count [llength $pins]
        dict set offsets $group [expr {$sum / [llength $pins] - [late_clock_arrival dec_clk_${group}_tap/A slow]}]
    }
    set register_goal [expr {$total / $count}]
    puts [format "eco: trunk, %d registers in %d groups, mean %.1f ps at SS" $count [dict size $groups] $register_goal]
    dict for {group offset} $offsets {
        set cells [lmap inst [line_cells dec_clk_$group] {
            expr {[string match *_tap [$inst getName]] ? [continue] : $inst}
        }]
        balance_line $group $cells dec_clk_${group}_tap/A [expr {$register_goal - $offset}]
    }

    foreach engine $engines arrival $before_fast {
        puts [format "eco: trunk %s at FF from %.1f to %.1f ps" $engine $arrival [late_clock_arrival $engine/dec_clk fast]]
    }

    # Margin on the paths into the engines, for the setup repair and the hold step's setup room
    set_clock_uncertainty -setup $engine_setup_uncertainty [get_pins [lmap engine $engines {string cat $engine /dec_clk}]]
    puts "eco: after the trunk balance, with [format %.0f $engine_setup_uncertainty] ps of setup uncertainty at the engine clock pins"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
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


proc eco_level_hold {} {
    global hold_margin setup_room slew_room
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
}
