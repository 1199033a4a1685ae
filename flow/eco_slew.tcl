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

source [file dirname [info script]]/slew_repair.tcl

extract_routed slew_before
report_state "before repair"
set wire_before [wire_length]

set cells_before [cell_states]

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
# ends on an engine port takes repeaters every 20 um: the port lies on the die's edge, where the
# route to it detours, and scan_out[4]'s last 47 um, estimated under the limit, routed as 84 um and
# read 102.5 ps at SS (run closure 2). The top's port nets keep 50 um, which met the limit in run
# closure 3. At 20 um the top's 79 um scan_out[80] net took four repeaters, and sign-off's setup
# on that path fell from +28.8 to +4.9 ps (run closure 4).
set port_repeater_distance [expr {$design eq "ldpc_engine" ? 20.0 : 50.0}]

# A clock net's driver first steps up one size, which speeds all of the net's branches alike; a
# buffer in front of part of its loads delays those branches only. The post-route repair of run
# closure 4 buffered five clock nets, some branches only, and its flat skew read 119.3 ps on the
# finished layout against 107.7 ps on the detailed route's extraction. On run closure 5's detailed
# route, buffers on the root's net and a first-level net left setup at -65.4 ps at SS on the
# stage's estimate, and the step-up -32.0 ps (run tree trial 1). A net whose driver is already the
# largest of its kind, or that a register or a port drives, gets buffers as before.
set clock_step_up {
    BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
    ICGx4_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
}
proc clock_driver {net} {
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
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
        set driver [clock_driver $net]
        if {$driver ne "" && [dict exists $clock_step_up [[$driver getMaster] getName]]} {
            set master [dict get $clock_step_up [[$driver getMaster] getName]]
            puts "eco_slew: [$driver getName] on [get_full_name $net] from [[$driver getMaster] getName] to $master"
            $driver swapMaster [[ord::get_db] findMaster $master]
            continue
        }
        puts "eco_slew: buffers on clock net [get_full_name $net]"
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

set changed [legalize_changed $cells_before]
reroute_changed $changed

# Every other signal net loses its wires too and is routed again on its kept guides.
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unwired
}
puts "eco_slew: wires taken off $unwired more nets, which keep their guides"

route_unwired $out/eco_slew_drc.rpt

check_antennas -report_file $out/eco_slew_antennas.rpt
global_connect

# Extraction drops the router's patches from the wires, which left 18,636 M2 minimum-area
# violations in sign-off's routing check, so the checkpoint is written first.
save_checkpoint 9_slew

extract_routed slew_after
report_state "after routing"
puts [format "eco_slew: wire length from %.1f um to %.1f um" $wire_before [wire_length]]
