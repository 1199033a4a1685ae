# dec_clk trunk of the cluster and the top's register trees, sourced by cts.tcl

set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

# Longest segment between two trunk buffers (um). Up to it a BUFx12f line is about as fast per
# um as it gets on the flow's M5 estimate of clock wire, and its slew stays near 20 ps.
set segment_limit 115.0

# Register lines take their latency from cells rather than wire: a chain of the engine tree's
# smallest buffer with segments of at most this length (um), laid straight from the hub to the
# tap where the delay allows. Lines of BUFx12f segments of about 105 um each folded back on
# themselves to give the latency, and their routed segments coupled to each other, so that the
# register groups arrived up to 113 ps apart at FF where the placement estimate had them within
# 2 ps (run cluster signoff 1).
set register_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set register_segment_limit 50.0
# Delay that a um of segment adds to a stage at aged SS, for a line's first tuning step: BUFx4
# stages came out near 22 ps of their own plus 0.4 ps per um (first trial of run cluster route 4)
set register_wire_slope 0.4

# Widest or tallest group of the top's registers that one register tree serves (um)
set group_span 150.0

# Engine clock pins and the top's own registers on the port's net
set clock_port [$block findBTerm dec_clk]
set port_net [$clock_port getNet]
set engine_pins {}
set register_pins {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend engine_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
if {[llength $engine_pins] != 8} {
    error "trunk: [llength $engine_pins] engine clock pins on [$port_net getName], expected 8"
}
if {![llength $register_pins]} {
    error "trunk: no top register on [$port_net getName]"
}
set engine_pins [lmap entry [lsort -dictionary -index 0 [lmap iterm $engine_pins {
    list [[$iterm getInst] getName] $iterm
}]] {lindex $entry 1}]
puts "trunk: [llength $engine_pins] engine clock pins and [llength $register_pins] top registers on dec_clk"

# Geometry in um, a point being the centre of a buffer
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "trunk: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Row spans by row index
set site_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set buffer_width [ord::dbu_to_microns [$trunk_master getWidth]]
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {round([ord::dbu_to_microns [$box yMin]] / $site_height)}]
    dict lappend row_spans $index [list \
        [expr {[ord::dbu_to_microns [$box xMin]] + $buffer_width}] \
        [expr {[ord::dbu_to_microns [$box xMax]] - $buffer_width}] \
        [ord::dbu_to_microns [lindex [$row getOrigin] 0]] [$row getOrient]]
}

proc row_span {point} {
    global row_spans site_height
    lassign $point x y
    set index [expr {int(floor($y / $site_height))}]
    if {![dict exists $row_spans $index]} { return "" }
    foreach span [dict get $row_spans $index] {
        lassign $span low high
        if {$x >= $low && $x <= $high} { return $span }
    }
    return ""
}

proc placeable {point} {
    expr {[row_span $point] ne ""}
}

# Nearest placeable point, row by row outwards
proc nearest_placeable {point} {
    global row_spans site_height
    lassign $point x y
    set centre [expr {int(floor($y / $site_height))}]
    set best ""
    for {set step 0} {$step < 400} {incr step} {
        foreach index [list [expr {$centre - $step}] [expr {$centre + $step}]] {
            if {![dict exists $row_spans $index]} continue
            set row_y [expr {($index + 0.5) * $site_height}]
            foreach span [dict get $row_spans $index] {
                lassign $span low high
                set candidate [list [expr {min(max($x, $low), $high)}] $row_y]
                if {$best eq "" || [distance $candidate $point] < [distance $best $point]} {
                    set best $candidate
                }
            }
        }
        if {$best ne "" && [distance $best $point] < $step * $site_height} break
    }
    if {$best eq ""} { error "trunk: no placement row near $point" }
    return $best
}

# Points at Manhattan distance length from a centre, one every step
proc diamond {centre length step} {
    lassign $centre cx cy
    set points {}
    set count [expr {int(ceil(4 * $length / $step))}]
    for {set i 0} {$i < $count} {incr i} {
        set t [expr {4.0 * $length * $i / $count}]
        set side [expr {int($t / $length)}]
        set u [expr {$t - $side * $length}]
        switch $side {
            0 { lappend points [list [expr {$cx + $length - $u}] [expr {$cy + $u}]] }
            1 { lappend points [list [expr {$cx - $u}] [expr {$cy + $length - $u}]] }
            2 { lappend points [list [expr {$cx - $length + $u}] [expr {$cy - $u}]] }
            default { lappend points [list [expr {$cx + $u}] [expr {$cy - $length + $u}]] }
        }
    }
    return $points
}

# Points at exactly length from both centres. The distance to the second centre is linear
# between the breaks where a side of the first square crosses its x or y.
proc meeting_points {first second length} {
    set tolerance 0.005
    lassign $first cx cy
    lassign $second tx ty
    set corners [list [list [expr {$cx + $length}] $cy] [list $cx [expr {$cy + $length}]] \
        [list [expr {$cx - $length}] $cy] [list $cx [expr {$cy - $length}]]]
    set points {}
    for {set side 0} {$side < 4} {incr side} {
        lassign [lindex $corners $side] ax ay
        lassign [lindex $corners [expr {($side + 1) % 4}]] bx by
        set breaks {0.0 1.0}
        foreach {from to target} [list $ax $bx $tx $ay $by $ty] {
            if {$to != $from} {
                set t [expr {($target - $from) / double($to - $from)}]
                if {$t > 0 && $t < 1} { lappend breaks $t }
            }
        }
        set breaks [lsort -real $breaks]
        for {set i 0} {$i < [llength $breaks] - 1} {incr i} {
            set t0 [lindex $breaks $i]
            set t1 [lindex $breaks [expr {$i + 1}]]
            set p0 [list [expr {$ax + $t0 * ($bx - $ax)}] [expr {$ay + $t0 * ($by - $ay)}]]
            set p1 [list [expr {$ax + $t1 * ($bx - $ax)}] [expr {$ay + $t1 * ($by - $ay)}]]
            set f0 [expr {[distance $p0 $second] - $length}]
            set f1 [expr {[distance $p1 $second] - $length}]
            if {abs($f0) < $tolerance && abs($f1) < $tolerance} {
                set fractions [expr {max(1, int([distance $p0 $p1] / 0.5))}]
                for {set j 0} {$j <= $fractions} {incr j} {
                    set s [expr {double($j) / $fractions}]
                    lappend points [list [expr {[lindex $p0 0] + $s * ([lindex $p1 0] - [lindex $p0 0])}] \
                        [expr {[lindex $p0 1] + $s * ([lindex $p1 1] - [lindex $p0 1])}]]
                }
            } elseif {abs($f0) < $tolerance} {
                lappend points $p0
            } elseif {$f0 * $f1 < 0} {
                set s [expr {$f0 / ($f0 - $f1)}]
                lappend points [list [expr {[lindex $p0 0] + $s * ([lindex $p1 0] - [lindex $p0 0])}] \
                    [expr {[lindex $p0 1] + $s * ([lindex $p1 1] - [lindex $p0 1])}]]
            }
        }
    }
    return $points
}

# Planned buffers by 4 um square, for the crowding cost
set planned_squares {}
proc square_of {point} {
    return [expr {int(floor([lindex $point 0] / 4.0))}],[expr {int(floor([lindex $point 1] / 4.0))}]
}

proc crowding {point} {
    global planned_squares
    lassign [split [square_of $point] ,] column row
    set penalty 0.0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$column + $dx}],[expr {$row + $dy}]
            if {![dict exists $planned_squares $key]} continue
            foreach other [dict get $planned_squares $key] {
                set gap [distance $point $other]
                if {$gap < 4.0} { set penalty [expr {$penalty + 4.0 - $gap}] }
            }
        }
    }
    return $penalty
}

# The buffers between two points that make count segments of exactly length. Going back from
# the far end, each layer holds placeable points (the cheapest in each square of 3 um, or of
# coarser squares once a layer passes 400 points) from which the end is reached in that many
# segments, each with the point that it steps to next. The first buffer is then where a segment
# from the start meets the last layer. A point costs its crowding and, a little, its detour
# from the straight way.
proc line_points {from to count length} {
    if {$count == 1} {
        if {abs([distance $from $to] - $length) < 0.02} { return [list ok {}] }
        return fail
    }
    set direct [distance $from $to]
    set layers [list [list [list $to 0.0 -1]]]
    for {set steps 1} {$steps <= $count - 2} {incr steps} {
        set squares {}
        set parent 0
        foreach entry [lindex $layers end] {
            lassign $entry point cost
            foreach candidate [diamond $point $length 1.0] {
                if {[distance $candidate $from] > ($count - $steps) * $length + 0.01} continue
                if {![placeable $candidate]} continue
                set key [expr {round([lindex $candidate 0] / 3.0)}],[expr {round([lindex $candidate 1] / 3.0)}]
                set total [expr {$cost + 0.01 * ([distance $candidate $from] + [distance $candidate $to] - $direct)}]
                if {[dict exists $squares $key] && [lindex [dict get $squares $key] 1] <= $total} continue
                dict set squares $key [list $candidate $total $parent]
            }
            incr parent
        }
        if {![dict size $squares]} { return fail }
        set layer [dict values $squares]
        for {set size 6.0} {[llength $layer] > 400} {set size [expr {2 * $size}]} {
            set coarse {}
            foreach entry $layer {
                lassign $entry point cost
                set key [expr {round([lindex $point 0] / $size)}],[expr {round([lindex $point 1] / $size)}]
                if {[dict exists $coarse $key] && [lindex [dict get $coarse $key] 1] <= $cost} continue
                dict set coarse $key $entry
            }
            set layer [dict values $coarse]
        }
        lappend layers [lmap entry $layer {
            lassign $entry point cost parent
            list $point [expr {$cost + 2.0 * [crowding $point]}] $parent
        }]
    }
    set best ""
    set index 0
    foreach entry [lindex $layers end] {
        lassign $entry point cost
        foreach candidate [meeting_points $from $point $length] {
            if {![placeable $candidate]} continue
            set total [expr {$cost + 2.0 * [crowding $candidate] + 0.01 *
                ([distance $candidate $from] + [distance $candidate $to] - $direct)}]
            if {$best eq "" || $total < [lindex $best 1]} {
                set best [list $candidate $total $index]
            }
        }
        incr index
    }
    if {$best eq ""} { return fail }
    set points [list [lindex $best 0]]
    set index [lindex $best 2]
    for {set layer [expr {[llength $layers] - 1}]} {$layer > 0} {incr layer -1} {
        lassign [lindex $layers $layer $index] point cost index
        lappend points $point
    }
    return [list ok $points]
}

# Trunk buffers and lines
proc add_buffer {name point {master ""}} {
    global block trunk_master site_width site_height planned_squares
    if {$master eq ""} { set master $trunk_master }
    lassign [row_span $point] low high origin orient
    if {$orient eq ""} { error "trunk: $name at $point is off the rows" }
    lassign $point x y
    set width [ord::dbu_to_microns [$master getWidth]]
    set left [expr {$origin + $site_width * round(($x - $width / 2 - $origin) / $site_width)}]
    set bottom [expr {$site_height * floor($y / $site_height)}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [buffer_pin $inst output] connect $net
    dict lappend planned_squares [square_of $point] $point
    return $inst
}

proc buffer_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "input" && [$iterm isInputSignal]) ||
            ($direction eq "output" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    error "trunk: [$inst getName] has no $direction"
}

proc buffer_point {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc drive {inst net} {
    set pin [buffer_pin $inst input]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $net
}

proc output_net {inst} {
    [buffer_pin $inst output] getNet
}

# Lines are kept by name, so that a register line can be rebuilt with another length.
proc build_line {name head tail count length {master ""}} {
    global lines
    set result [line_points [buffer_point $head] [buffer_point $tail] $count $length]
    if {[lindex $result 0] ne "ok"} { return 0 }
    set previous $head
    set index 1
    set buffers {}
    foreach point [lindex $result 1] {
        set inst [add_buffer ${name}_$index $point $master]
        drive $inst [output_net $previous]
        lappend buffers $inst
        set previous $inst
        incr index
    }
    drive $tail [output_net $previous]
    dict set lines $name [list $head $tail $count $length $buffers [lindex $result 1]]
    return 1
}

proc clear_line {name} {
    global lines planned_squares
    lassign [dict get $lines $name] head tail count length buffers points
    [buffer_pin $tail input] disconnect
    foreach inst $buffers point $points {
        set net [output_net $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set key [square_of $point]
        dict set planned_squares $key [lsearch -all -inline -not -exact [dict get $planned_squares $key] $point]
    }
}

# Rising dec_clk arrival at a pin in one scene, {early late} in ps
proc clock_arrival {name scene} {
    sta::find_timing
    set pin [get_pins $name]
    set arrival {}
    foreach side {min max} {
        set found ""
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ dec_clk \^ } [$path tag] -> path_scene] || $path_scene ne $scene} continue
            set time [expr {[$path arrival] * 1e12}]
            if {$found eq "" || ($side eq "max") == ($time > $found)} { set found $time }
        }
        $paths finish
        if {$found eq ""} { error "trunk: no rising dec_clk arrival at $name in $scene" }
        lappend arrival $found
    }
    return $arrival
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc engine_arrivals {scene} {
    global engine_pins
    lmap iterm $engine_pins { clock_arrival [pin_name $iterm] $scene }
}

proc register_arrivals {members scene} {
    lmap entry $members { clock_arrival [pin_name [lindex $entry 2]] $scene }
}

proc line_delay {name scene} {
    global lines
    lassign [dict get $lines $name] head tail
    set start [lindex [clock_arrival [pin_name [buffer_pin $head input]] $scene] 1]
    set end [lindex [clock_arrival [pin_name [buffer_pin $tail input]] $scene] 1]
    expr {$end - $start}
}

# The engine's latency from its clock pin to its registers, {earliest latest} in ps without
# derates, as its Liberty view of one corner gives it (min_clock_tree_path, max_clock_tree_path)
proc engine_latency {corner} {
    set path build/flow/ldpc_engine/ldpc_engine_$corner.lib
    set stream [open $path]
    set text [read $stream]
    close $stream
    set start [string first {pin("dec_clk")} $text]
    if {$start < 0} { error "trunk: no dec_clk pin in $path" }
    set end [string first {pin(} $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set latency {}
    foreach side {min max} {
        set at [string first "timing_type : ${side}_clock_tree_path;" $body]
        if {$at < 0 || ![regexp -start $at {cell_rise[^\{]*\{[^\}]*values\s*\(\s*"([^"]*)"} $body -> values]} {
            error "trunk: no ${side}_clock_tree_path on dec_clk in $path"
        }
        set numbers [lsearch -all -inline -not -exact [split [string map {, " "} $values]] ""]
        lappend latency [tcl::mathfunc::$side {*}$numbers]
    }
    return $latency
}

# The late delay from an engine's clock pin to the middle of its registers in one corner. A
# view written before the engine had its tree (earliest register at 0) was written with an
# ideal clock, and its arcs then clock every register at the pin.
proc engine_share {corner} {
    global grade_aging
    lassign [engine_latency $corner] earliest latest
    if {$earliest <= 0.0} { return 0.0 }
    expr {1.05 * $grade_aging * ($earliest + $latest) / 2}
}

# Root at the port, hub at the centre of the engine clock pins (which makes the longest line
# as short as it can be), and an end buffer beside each engine pin, so that the last net is
# short and the same for every engine
set port_box [$clock_port getBBox]
set port_point [list [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
set xs [lmap iterm $engine_pins {lindex [iterm_point $iterm] 0}]
set ys [lmap iterm $engine_pins {lindex [iterm_point $iterm] 1}]
set hub_point [nearest_placeable [list \
    [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]]

set root [add_buffer dec_clk_root [nearest_placeable $port_point]]
drive $root $port_net
set hub [add_buffer dec_clk_hub $hub_point]

# The end buffer stands 2 um into the spine from the pin. Right at the engine's edge the router
# found no way from the buffer up to the clock layers and back down to the pin (DRT-0255).
set end_offset 2.0
set engine_ends {}
foreach iterm $engine_pins {
    lassign [iterm_point $iterm] pin_x pin_y
    set engine_box [[$iterm getInst] getBBox]
    set engine_middle [ord::dbu_to_microns [expr {([$engine_box yMin] + [$engine_box yMax]) / 2}]]
    set toward_spine [expr {$pin_y > $engine_middle ? 1 : -1}]
    set end_point [list $pin_x [expr {$pin_y + $toward_spine * $end_offset}]]
    set end [add_buffer dec_clk_[[$iterm getInst] getName]_end [nearest_placeable $end_point]]
    $iterm disconnect
    $iterm connect [output_net $end]
    lappend engine_ends $end
}

# Register groups: the top's registers are halved across the longer side of their box until no
# group is wider or taller than the group span, so that the spine and the result channel get
# trees of their own. Each group hangs on a tap at its centre.
proc split_registers {registers span} {
    set xs [lmap entry $registers {lindex $entry 0}]
    set ys [lmap entry $registers {lindex $entry 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span} { return [list $registers] }
    set axis [expr {$width >= $height ? 0 : 1}]
    set values [expr {$axis == 0 ? $xs : $ys}]
    set cut [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    set lower {}
    set upper {}
    foreach entry $registers {
        if {[lindex $entry $axis] < $cut} { lappend lower $entry } else { lappend upper $entry }
    }
    concat [split_registers $lower $span] [split_registers $upper $span]
}

set registers [lmap iterm $register_pins {list {*}[iterm_point $iterm] $iterm}]
set taps {}
foreach members [split_registers $registers $group_span] {
    set xs [lmap entry $members {lindex $entry 0}]
    set ys [lmap entry $members {lindex $entry 1}]
    set tap_point [nearest_placeable [list [mean $xs] [mean $ys]]]
    set name dec_clk_regs[llength $taps]
    set tap [add_buffer ${name}_tap $tap_point]
    [output_net $tap] rename $name
    foreach entry $members {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect [output_net $tap]
    }
    lappend taps [list $name $tap $members]
    puts [format "trunk: %s, %d registers in x %.1f to %.1f um, y %.1f to %.1f um, tap at %.1f %.1f" \
        $name [llength $members] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] {*}$tap_point]
}

# Register hub and line heads round the hub
set slots {}
set pitch [expr {[ord::dbu_to_microns [$trunk_master getWidth]] + 2 * $site_width}]
for {set row -4} {$row <= 4} {incr row} {
    for {set column -3} {$column <= 3} {incr column} {
        if {$row == 0 && $column == 0} continue
        set point [list [expr {[lindex $hub_point 0] + $column * $pitch}] \
            [expr {[lindex $hub_point 1] + $row * $site_height}]]
        if {[placeable $point]} { lappend slots [list [distance $point $hub_point] $point] }
    }
}
set slots [lmap entry [lsort -real -index 0 $slots] {lindex $entry 1}]
if {[llength $slots] < 9 + [llength $taps]} { error "trunk: no room for the line heads at the hub" }
set register_hub [add_buffer dec_clk_register_hub [lindex $slots 0]]
set engine_heads {}
foreach end $engine_ends point [lrange $slots 1 8] {
    set head [add_buffer [string map {_end _head} [$end getName]] $point]
    drive $head [output_net $hub]
    lappend engine_heads $head
}
set register_heads {}
foreach entry $taps point [lrange $slots 9 [expr {8 + [llength $taps]}]] {
    set head [add_buffer [lindex $entry 0]_head $point]
    drive $head [output_net $register_hub]
    lappend register_heads $head
}

# Legal sites before the lines are laid out between them
detailed_placement

# Feed from the port to both hubs
set lines {}
set feed_distance [distance [buffer_point $root] [buffer_point $hub]]
set feed_count [expr {max(1, int(ceil($feed_distance / $segment_limit)))}]
set feed_length [expr {$feed_count == 1 ? $feed_distance : $feed_distance * 1.002 / $feed_count}]
if {![build_line dec_clk_feed $root $hub $feed_count $feed_length]} {
    error "trunk: no feed line from the port to the hub"
}
drive $register_hub [[buffer_pin $hub input] getNet]

# Engine lines, all eight of the same segment count and length so that their arrivals match
# at every corner. The farthest engine sets both, with one segment more where the rows leave no
# line of that count for some engine, and 0.2% of length to spare, so that the straightest
# line is not lost to rounding.
set farthest 0.0
foreach head $engine_heads end $engine_ends {
    set farthest [expr {max($farthest, [distance [buffer_point $head] [buffer_point $end]])}]
}
set fewest [expr {int(ceil($farthest / $segment_limit))}]
for {set engine_count $fewest} {$engine_count < $fewest + 3} {incr engine_count} {
    set engine_length [expr {$farthest * 1.002 / $engine_count}]
    set built {}
    foreach head $engine_heads end $engine_ends {
        set name [string map {_head ""} [$head getName]]
        if {![build_line $name $head $end $engine_count $engine_length]} break
        lappend built $name
    }
    if {[llength $built] == 8} break
    foreach name $built {
        clear_line $name
        dict unset lines $name
    }
}
if {[llength $built] != 8} { error "trunk: no engine lines from $fewest to $engine_count segments" }
puts [format "trunk: 8 engine lines of %d segments of %.1f um, farthest engine %.1f um from the hub" \
    $engine_count $engine_length $farthest]

# Each register line's segment count and length follow its measured delay. The stage delay is
# taken as linear in the segment length through the line's last two builds. Where those lie less
# than 2 um apart, or give no rising slope or almost none of the buffer's own delay, the slope is
# taken as the wire's prior one through the last build.
proc stage_fit {history} {
    global register_wire_slope
    lassign [lindex $history end] length_b delay_b
    if {[llength $history] > 1} {
        lassign [lindex $history end-1] length_a delay_a
        if {abs($length_b - $length_a) >= 2.0} {
            set slope [expr {($delay_b - $delay_a) / ($length_b - $length_a)}]
            set fixed [expr {$delay_b - $slope * $length_b}]
            if {$slope > 0 && $fixed > 0.1 * $delay_b} { return [list $fixed $slope] }
        }
    }
    set fixed [expr {max(0.2 * $delay_b, $delay_b - $register_wire_slope * $length_b)}]
    list $fixed [expr {($delay_b - $fixed) / $length_b}]
}

proc stage_delay {history length} {
    lassign [stage_fit $history] fixed slope
    expr {$fixed + $slope * $length}
}

proc stage_length {history delay} {
    lassign [stage_fit $history] fixed slope
    expr {($delay - $fixed) / $slope}
}

# A register line for a wanted delay: the most segments whose straight line from the head to the
# tap stays within the delay, each stretched for the rest up to the segment limit. A line that
# the rows leave no way for takes one segment more.
proc register_line {name head tail wanted history} {
    global register_segment_limit register_master
    set reach [distance [buffer_point $head] [buffer_point $tail]]
    set fewest [expr {max(1, int(ceil($reach / $register_segment_limit)))}]
    set count $fewest
    while {($count + 1) * [stage_delay $history [expr {$reach * 1.002 / ($count + 1)}]] <= $wanted} {
        incr count
    }
    for {set tries 0} {$tries < 4} {incr tries; incr count} {
        set straight [expr {$count == 1 ? $reach : $reach * 1.002 / $count}]
        set length [stage_length $history [expr {double($wanted) / $count}]]
        set length [expr {$count == 1 ? $reach : min($register_segment_limit, max($straight, $length))}]
        if {[build_line $name $head $tail $count $length $register_master]} return
    }
    error "trunk: no line for $name from $fewest segments up"
}

# Register lines start straight, on a guess of 42 ps for a stage at the segment limit and 420 ps
# for the line, and are tuned once the trees are built.
foreach head $register_heads entry $taps {
    register_line [lindex $entry 0]_line $head [lindex $entry 1] 420.0 [list [list $register_segment_limit 42.0]]
}

detailed_placement
foreach name [dict keys $lines] {
    lassign [dict get $lines $name] head tail count length buffers
    foreach inst [concat [list $head $tail] $buffers] { $inst setPlacementStatus FIRM }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# End buffers: the smallest that brings the slew at the engine pin down to the slew that the
# segments arrive with, or the largest
set segment_slew 0.0
dict for {name line} $lines {
    if {![string match dec_clk_u_engine* $name]} continue
    lassign $line head tail count length buffers
    foreach inst [concat $buffers [list $tail]] {
        set slew [get_property [get_pins [pin_name [buffer_pin $inst input]]] slew_max]
        set segment_slew [expr {max($segment_slew, $slew)}]
    }
}
foreach end $engine_ends iterm $engine_pins {
    foreach cell {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} {
        if {[get_property [get_pins [pin_name $iterm]] slew_max] <= $segment_slew} break
        $end swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
    }
}
detailed_placement

# Register trees below the taps
set register_tree_args $level_cts_args($design)
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }
clock_tree_synthesis {*}$register_tree_args -clk_nets [lmap entry $taps {lindex $entry 0}]

# A second run of the tree builder in one session fails its characterization (CTS-0065) on the
# wire unit that the first derived, and crashes when it numbers its dummy loads from clkload0
# again. Clear the unit for the stage's own run, and give the new cells dec_clk's name.
cts::set_wire_segment_distance_unit 0
set tree_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} continue
    incr tree_cells
    if {![string match *dec_clk* [$inst getName]]} { $inst rename dec_clk_[$inst getName] }
}
detailed_placement
estimate_parasitics -placement

# Target of the top's registers at the slow corner
set engine_late [mean [lmap arrival [engine_arrivals slow] {lindex $arrival 1}]]
set register_target [expr {$engine_late + [engine_share slow]}]
lassign [engine_latency slow] earliest latest
if {$earliest <= 0.0} {
    puts [format "trunk: warning, the engine's slow view has no clock tree (%.1f to %.1f ps), so\
        its registers are taken at its pin" $earliest $latest]
}
puts [format "trunk: engine pins at %.1f ps and their registers %.1f ps later, so the top's registers aim at %.1f ps" \
    $engine_late [engine_share slow] $register_target]

# Each register line is rebuilt until its group's mean arrival is within 2 ps of the target,
# or until its line can come no nearer.
foreach entry $taps {
    lassign $entry name tap members
    set line ${name}_line
    set history {}
    for {set round 1} {$round <= 6} {incr round} {
        set late [mean [lmap arrival [register_arrivals $members slow] {lindex $arrival 1}]]
        set miss [expr {$register_target - $late}]
        lassign [dict get $lines $line] head tail count length
        set delay [line_delay $line slow]
        lappend history [list $length [expr {$delay / $count}]]
        puts [format "trunk: %s round %d, line %d x %.1f um, %.1f ps, registers at %.1f ps (%+.1f)" \
            $name $round $count $length $delay $late [expr {-$miss}]]
        if {abs($miss) < 2.0} break

        clear_line $line
        register_line $line $head $tail [expr {$delay + $miss}] $history
        detailed_placement
        foreach inst [lindex [dict get $lines $line] 4] { $inst setPlacementStatus FIRM }
        estimate_parasitics -placement
        lassign [dict get $lines $line] head tail new_count new_length
        if {$new_count == $count && abs($new_length - $length) < 0.05} {
            puts [format "trunk: %s stays %+.1f ps from its aim, the nearest its line can come" $name [expr {-$miss}]]
            break
        }
    }
}

# The trunk's nets stay as built through repair. The buffers themselves stay free, so that
# global_connect still reaches their supply pins.
set trunk_cells {}
dict for {name line} $lines {
    lassign $line head tail count length buffers
    foreach inst [concat [list $head $tail] $buffers] { dict set trunk_cells [$inst getName] $inst }
}
dict for {name inst} $trunk_cells {
    [output_net $inst] setDoNotTouch 1
}

# Report at both corners. The session's late derate carries the slow corner's aging into the
# fast scene as well.
proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]
}

foreach scene {slow fast} {
    set arrivals [engine_arrivals $scene]
    foreach iterm $engine_pins arrival $arrivals {
        puts [format "trunk: %s %s at %.1f ps early, %.1f ps late" $scene [pin_name $iterm] {*}$arrival]
    }
    lassign [spread [lmap arrival $arrivals {lindex $arrival 1}]] low high engine_mean
    lassign [spread [lmap arrival $arrivals {lindex $arrival 0}]] early_low early_high
    puts [format "trunk: %s engine pins late %.1f to %.1f ps (skew %.1f), early %.1f to %.1f ps (skew %.1f)" \
        $scene $low $high [expr {$high - $low}] $early_low $early_high [expr {$early_high - $early_low}]]
    lassign [engine_latency $scene] earliest latest
    set middle [expr {$engine_mean + [engine_share $scene]}]
    puts [format "trunk: %s engine view latency %.1f to %.1f ps, engine registers' late middle %.1f ps" \
        $scene $earliest $latest $middle]
    foreach entry $taps {
        lassign $entry name tap members
        set arrivals [register_arrivals $members $scene]
        lassign [spread [lmap arrival $arrivals {lindex $arrival 1}]] low high register_mean
        lassign [spread [lmap arrival $arrivals {lindex $arrival 0}]] early_low early_high
        puts [format "trunk: %s %s, %d registers late %.1f to %.1f ps (mean %.1f, %+.1f from the engines'),\
            early %.1f to %.1f ps" $scene $name [llength $members] $low $high $register_mean \
            [expr {$register_mean - $middle}] $early_low $early_high]
    }
}
puts "trunk: [dict size $trunk_cells] trunk buffers and $tree_cells cells in the top's dec_clk register trees"

# The stage's own tree builder then grows only fab_clk's tree.
set fab_net [[$block findBTerm fab_clk] getNet]
set level_cts_args($design) [concat $register_tree_args [list -clk_nets [$fab_net getName]]]
