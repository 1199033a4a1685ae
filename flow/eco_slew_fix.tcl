# Second post-route repair, on the wires of the first
#
# The full route of flow/eco_slew.tcl moves nets that its repair left alone: one 32-sink net went
# from 67.5 ps to 93.3 ps at SS (run engine eco 5). Here the data nets with a pin within 5 ps of the
# limit on those extracted wires take repeaters, the hold paths under the margin take hold buffers,
# and only their nets are routed again, every other wire kept. The stage reads the first stage's
# extraction instead of extracting, since extraction drops the router's patches from the wires.
set ::env(FLOW_CORNERS) "slow typical fast"
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/extract.tcl
open_checkpoint 9_slew
rename_nets_apart
set ::clock_tree_built 1
read_constraints
set_dont_use $kit_dont_use
set block [ord::get_db_block]

source [file dirname [info script]]/slew_repair.tcl

set_wire_parasitics
foreach corner $flow_corners {
    read_spef -corner $corner $out/slew_after.spef
}
report_state "before repair"

# Data nets near the limit
set data_nets {}
foreach corner {slow typical fast} {
    foreach {name slew} [slow_pins $corner [expr {$data_slew_limit - 5.0}]] {
        if {[sta::is_clock [named_pin $name]]} continue
        set net [named_net $name]
        dict set data_nets [get_full_name $net] $net
    }
}
puts "eco_slew_fix: [dict size $data_nets] data nets within 5 ps of the limit"

# Hold paths under the first stage's margin, which the same route can move (-0.4 ps at FF in run
# engine eco 5)
set post_route_hold_margin 5.0
set hold_short [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12 < $post_route_hold_margin}]

# The resizer judges a net on its estimate of the wire, which reads under the routed slew, so the
# margin is wide.
set repair [expr {[dict size $data_nets] || $hold_short}]
if {$repair} {
    set cells_before [cell_states]
    set_routing_layers -signal M2-$level_top_layer($design) -clock $level_clock_layers($design)
    set_global_routing_layer_adjustment M2-$level_top_layer($design) $level_route_adjustment($design)
    global_route -start_incremental -allow_congestion
    est::set_parasitics_src placement
    dict for {name net} $data_nets {
        rsz::repair_net_cmd $net [sta::distance_ui_sta 20.0] 35.0 10.0
    }
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
    repair_timing -hold -hold_margin $post_route_hold_margin -setup_margin 0
    set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
    report_state "after the repair, repaired nets estimated"

    set changed [legalize_changed $cells_before]
    reroute_changed $changed
    route_unwired $out/eco_slew_fix_drc.rpt
    check_antennas -report_file $out/eco_slew_fix_antennas.rpt
    global_connect
}
save_checkpoint 9_fix

if {$repair} {
    extract_routed fix_after
    report_state "after routing"
}
