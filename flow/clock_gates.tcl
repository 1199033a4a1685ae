# Clock gates cloned beside their registers, sourced by flow/clock_ldpc_engine.tcl
#
# Each RTL clock gate drives hundreds or thousands of registers spread over the engine, so the tree
# builder hung a five-level tree below each gate and balanced the other branches to it with delay
# buffers (416.8 ps of insertion at aged SS in run engine signoff 2). A copy of the gate for each
# group of nearby registers turns the gates into leaf cells: one shared tree carries the free clock
# to every copy. The copies share the enable and test enable of their gate, so each register sees
# the same gated clock as before. A memory gets a copy of its own beside its clock pin, which puts
# the pin at the registers' depth on a short wire. Every gate of the engine's RTL takes the free
# clock, because a gate behind another put a second gate delay on the latest registers. A gate
# that stood behind another would still get a copy of the first gate for each of its own copies.

set gate_group_size $level_gate_group($design)
set memory_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
# A group of 16 from a gate behind another spanned 100 um where bisection had left two clusters
# together, and its registers' clock slew read 135 ps at global route. At 40 um the groups along
# the banks' edges still set the latest registers, and the post-route repair buffered some of
# their nets (run closure 4).
set gate_group_span 25.0

proc gate_clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "GCLK"} { return $iterm }
    }
    return ""
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Groups of at most size loads, and at most max_span um wide and tall, by bisection at the median
# of the wider side
proc split_loads {loads size {max_span 1e9}} {
    set points {}
    foreach iterm $loads {
        lappend points [concat [list $iterm] [iterm_xy $iterm]]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set span [ord::dbu_to_microns [expr {max($width, $height)}]]
    if {[llength $loads] <= $size && $span <= $max_span} { return [list $loads] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    # Halves hold whole groups, so that no group is left small
    set groups [expr {max(2, int(ceil([llength $loads] / double($size))))}]
    set half [expr {int(round(double([llength $loads]) * ($groups / 2) / $groups))}]
    set low [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
    set high [lmap point [lrange $points $half end] {lindex $point 0}]
    return [concat [split_loads $low $size $max_span] [split_loads $high $size $max_span]]
}

proc centroid {loads} {
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# Gates deepest first, so that a gate behind another is copied before its parent groups its loads
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
proc gate_depth {inst} {
    set depth 0
    while {1} {
        set driver ""
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} { return $depth }
        incr depth
        set inst $driver
    }
}
set gates [lsort -integer -decreasing -index 1 [lmap gate $gates {list $gate [gate_depth $gate]}]]

set copies 0
foreach entry $gates {
    set gate [lindex $entry 0]
    set output [gate_clock_iterm $gate]
    set net [$output getNet]
    set loads {}
    set groups {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            lappend groups [list $iterm]
        } else {
            lappend loads $iterm
        }
    }
    if {[llength $loads]} {
        set groups [concat [split_loads $loads $gate_group_size $gate_group_span] $groups]
    }
    set loads [concat {*}$groups]
    set index 0
    foreach group $groups {
        lassign [centroid $group] x y
        # A memory's clock pin loads its copy as much as sixty registers would, so the copy is the
        # kit's strongest gate. On the gate's own size the pin read 30 ps later than the registers
        # beside it (run closure 4).
        set master [$gate getMaster]
        if {[llength $group] == 1 && [[[[lindex $group 0] getInst] getMaster] isBlock]} {
            set master $memory_gate_master
        }
        if {$index == 0} {
            set copy $gate
            if {$master ne [$gate getMaster]} { $copy swapMaster $master }
        } else {
            set copy [odb::dbInst_create $block $master "[$gate getName]_$index"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block "[$net getName]_$index"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr copies
        }
        $copy setLocation [expr {int($x)}] [expr {int($y)}]
        $copy setPlacementStatus PLACED
        incr index
    }
    puts "clock gates: [$gate getName] with [llength $loads] loads in [llength $groups] groups"
}
puts "clock gates: $copies copies of [llength $gates] gates, at most $gate_group_size loads each"
