# Clock tree, then setup and hold repair against the propagated clock at the slow and fast corners
set ::env(FLOW_CORNERS) "slow fast"
source [file dirname [info script]]/open.tcl
open_checkpoint 5_place
read_constraints
set_wire_parasitics
set_dont_use $kit_dont_use

# Wire above the leaf buffers on the level's clock layers; leaf nets stay on the signal layers.
set_routing_layers -signal M2-$level_top_layer($design) -clock $level_clock_layers($design)

# The RTL's clock gates are the kit's smallest, so they are sized up before the tree is built.
set gate_master [[ord::get_db] findMaster [expr {[info exists level_own_tree($design)] ? "ICGx4_ASAP7_75t_SL" : "ICGx4_ASAP7_75t_R"}]]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $gate_master
    }
}

# The engine's tree is built by its own script (flow/clock_ldpc_engine.tcl); the top's by the tree
# builder, below its own trunk (flow/clock_ldpc_cluster.tcl).
if {[info exists level_own_tree($design)]} {
    source $project/flow/clock_$design.tcl
} else {
    # The tree builder gives memories a tree of their own, clocked well before the registers, which
    # turns every memory input into a hold repair. Their clock pins leave the tree while it is built
    # and join the nearest leaf net of their own clock afterwards.
    set macro_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $kit_macros} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isClocked] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend macro_clocks [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
    puts "cts: [llength $macro_clocks] memory clock pins held out of the tree"

    if {[file exists $project/flow/clock_$design.tcl]} {
        source $project/flow/clock_$design.tcl
    }

    clock_tree_synthesis {*}$level_cts_args($design)

    # A clock port's pin stands at the die's edge and the tree's root buffer near the middle of its
    # sinks: the engine's port drove 124 um of wire, 147 ps of slew at aged SS against 90 (run engine
    # signoff 1). A buffer beside the pin, and a repeater halfway along each longer branch, keep each
    # piece of that wire under about 65 um.
    set root_cell [lindex $level_cts_args($design) [expr {[lsearch $level_cts_args($design) -root_buf] + 1}]]
    set repeat_distance 65.0
    proc um_xy {iterm} {
        lassign [$iterm getAvgXY] found x y
        return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_full_name $source]]
            if {$port eq "NULL" || [$port getIoType] ne "INPUT"} continue
            set box [[lindex [$port getBPins] 0] getBBox]
            set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set far 0
            foreach iterm [[$port getNet] getITerms] {
                lassign [um_xy $iterm] x y
                if {abs($x - $pin_x) + abs($y - $pin_y) > $repeat_distance} { set far 1 }
            }
            if {!$far} continue
            # Beside the pin, 2 um inside the core
            set inset 2.0
            set x [expr {min(max($pin_x, [ord::dbu_to_microns [$core xMin]] + $inset), [ord::dbu_to_microns [$core xMax]] - $inset)}]
            set y [expr {min(max($pin_y, [ord::dbu_to_microns [$core yMin]] + $inset), [ord::dbu_to_microns [$core yMax]] - $inset)}]
            set port_name [$port getName]
            insert_buffer -net [[$port getNet] getName] -buffer_cell $root_cell -location [list $x $y] \
                -buffer_name clkroot_$port_name -net_name ${port_name}_root
            set root [[lindex [[$port getNet] getITerms] 0] getInst]
            set root_net [[$root findITerm Y] getNet]
            puts "cts: [$root getName] beside the $port_name pin at [format {%.1f %.1f} $x $y]"
            foreach iterm [$root_net getITerms] {
                if {[$iterm getInst] eq $root} continue
                lassign [um_xy $iterm] load_x load_y
                if {abs($load_x - $x) + abs($load_y - $y) <= $repeat_distance} continue
                set load_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                insert_buffer -net [$root_net getName] -load_pins [list [get_pins $load_pin]] -buffer_cell $root_cell \
                    -location [list [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]] \
                    -buffer_name clkrepeat_$port_name -net_name ${port_name}_repeat
                puts "cts: repeater halfway to $load_pin"
            }
        }
    }

    # Each memory clock pin goes to the nearest leaf net grown from its own clock net.
    proc leaf_nets_of {root} {
        set leaves {}
        foreach net [[ord::get_db_block] getNets] {
            set name [$net getName]
            if {[string match "clknet_leaf_*_$root" $name] || [string match "clknet_leaf_*_${root}_regs" $name]} {
                lappend leaves $net
            }
        }
        return $leaves
    }

    # A leaf net takes one memory at most: three banks on one leaf broke the clock slew limit.
    set taken {}
    foreach entry $macro_clocks {
        lassign $entry iterm root
        set inst_name [[$iterm getInst] getName]
        if {[info exists hooked($inst_name)]} {
            $iterm connect [[ord::get_db_block] findNet $hooked($inst_name)]
            continue
        }
        set leaves [leaf_nets_of $root]
        if {![llength $leaves]} {
            set leaves [list [[ord::get_db_block] findNet $root]]
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set best ""
        set best_distance 0
        foreach net $leaves {
            if {[$net getName] in $taken && [llength $leaves] > 1} continue
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver $candidate }
            }
            if {$driver eq ""} continue
            lassign [$driver getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "cts: no leaf net of $root for [[$iterm getInst] getName]"
        }
        $iterm connect $best
        lappend taken [$best getName]
        set hooked($inst_name) [$best getName]
        puts "cts: $inst_name clock on [$best getName],\
            [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
    }
}

# Timing against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
puts "cts: after the tree"
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Hold margin covers the few ps that flat timing reads worse than the level alone. The top takes
# more: its register groups hang on long trunk lines whose routed delays the estimates miss
# (hold -37 ps at FF in run cluster signoff 1, where the flow read +15 ps at global route).
set hold_margin [expr {$design eq "ldpc_cluster" ? 30 : 15}]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_hold_in_steps $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "cts: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew

global_connect
save_checkpoint 6_cts
