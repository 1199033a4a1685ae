# Engine clock tree, sourced by cts.tcl in place of the tree builder
#
# We build the tree from its sinks up. Every register and memory hangs on a leaf cell beside it: a
# copy of its clock gate (flow/clock_gates.tcl), or a leaf buffer for the few free registers. The
# leaf cells are then grouped by location, eight at most to a group, and each group gets a buffer at
# its centroid; those buffers are grouped eight to a group, and the levels above four to a group,
# up to one root. A buffer beside the clock pin drives the root. The tree builder's own tree was
# five levels deep below each gate and padded with delay buffers (416.8 ps of insertion at aged
# SS, run engine signoff 2).

source [file dirname [info script]]/clock_gates.tcl

set block [ord::get_db_block]
set clock_port [$block findBTerm dec_clk]
set clock_net [$clock_port getNet]

proc new_driver {master name net_name loads} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    lassign [centroid $loads] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Leaf buffers for the registers on the free clock
set free {}
foreach iterm [$clock_net getITerms] {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} { lappend free $iterm }
}
set index 0
foreach group [split_loads $free $gate_group_size $gate_group_span] {
    set leaf [new_driver BUFx8_ASAP7_75t_SL clkleaf_$index dec_clk_leaf_$index $group]
    [$leaf findITerm A] connect $clock_net
    incr index
}
puts "clock tree: [llength $free] free registers on $index leaf buffers"

# Levels of buffers. The lowest drives eight leaf cells at most over a few um, and the second
# eight of those within 60 um. The levels above drive four each, since a buffer that fanned out
# over the engine to eight or ten others read 180 ps of slew at their inputs at global route. The
# root takes four at most. With six, its net ran 124 um below M5 through the engine's centre and
# read 182 ps of slew at the northern buffers after routing, and the post-route repair put one or
# two repeaters in front of some of them only, which set those branches 57 ps behind the others
# (run closure 4).
set level 0
while {1} {
    set taps {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} { lappend taps $iterm }
    }
    if {[llength $taps] <= 1} break
    incr level
    if {$level == 1} {
        set groups [split_loads $taps 8 40.0]
        set master BUFx8_ASAP7_75t_SL
    } elseif {$level == 2} {
        set groups [split_loads $taps 8 60.0]
        set master BUFx12f_ASAP7_75t_SL
    } elseif {[llength $taps] <= 4} {
        set groups [list $taps]
        set master BUFx16f_ASAP7_75t_SL
    } else {
        set groups [split_loads $taps 4]
        set master BUFx12f_ASAP7_75t_SL
    }
    set index 0
    foreach group $groups {
        set buffer [new_driver $master clktree_${level}_$index dec_clk_${level}_$index $group]
        [$buffer findITerm A] connect $clock_net
        incr index
    }
    puts "clock tree: level $level, [llength $taps] taps on $index $master"
}

# The root's taps move a quarter of the way toward the root. At their centroids the northern one lay
# 88 um from the root, and its routed branch detoured round the centre column, read 89.1 ps of slew
# at aged SS and came about 18 ps later than the other branches, and the post-route repair buffered
# that net (run closure 5). Moved, the global route's estimate read every tree input above the
# first level under 67 ps and skew 85.9 ps against 109.7 ps for the same tree unmoved; repeaters
# halfway to every tap instead read 109.5 ps (run tree trial 1).
set root [[lindex $taps 0] getInst]
lassign [$root getLocation] root_x root_y
foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {int($x + 0.25 * ($root_x - $x))}] [expr {int($y + 0.25 * ($root_y - $y))}]
}

# The pin's buffer, 2 um inside the core, drives the root.
set core [$block getCoreArea]
set box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
set inset [ord::microns_to_dbu 2.0]
set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
set taps {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} { lappend taps $iterm }
}
set pin_buffer [new_driver BUFx16f_ASAP7_75t_SL clkroot_dec_clk dec_clk_root $taps]
$pin_buffer setLocation $x $y
[$pin_buffer findITerm A] connect $clock_net

# A repeater halfway to the root where it lies further than 65 um from the pin's buffer: the
# 113 um net alone read 141 ps of slew at the root at global route (run engine route 3).
lassign [centroid $taps] root_x root_y
if {[ord::dbu_to_microns [expr {abs($root_x - $x) + abs($root_y - $y)}]] > 65.0} {
    set repeater [new_driver BUFx16f_ASAP7_75t_SL clkrepeat_dec_clk dec_clk_repeat $taps]
    $repeater setLocation [expr {int(($x + $root_x) / 2)}] [expr {int(($y + $root_y) / 2)}]
    [$repeater findITerm A] connect [[$pin_buffer findITerm Y] getNet]
}

# The nets above the lowest level span tens of um and are driver-bound, so a wider wire would only
# add load; they take double spacing, which cuts their coupling. The pin's net, the longest, took a
# wide rule (0.12 um on M5) at first, and the global router then read 99 tracks of demand against
# 11 along its path down the engine's axis and ended with overflow (run engine route 3).
create_ndr -name clock_spaced -spacing {M5 0.048 M6 0.064}
assign_ndr -ndr clock_spaced -net dec_clk_root
if {[$block findNet dec_clk_repeat] ne "NULL"} { assign_ndr -ndr clock_spaced -net dec_clk_repeat }
foreach net [$block getNets] {
    if {[regexp {^dec_clk_(\d+)_\d+$} [$net getName] -> net_level] && $net_level >= 2} {
        assign_ndr -ndr clock_spaced -net [$net getName]
    }
}
puts "clock tree: pin buffer at [format {%.1f %.1f} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]], $level levels"

detailed_placement
global_connect
