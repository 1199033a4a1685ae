# Session setup shared by the OpenROAD stages: views, checkpoint, constraints, wire parasitics
source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/levels.tcl

set design $::env(DESIGN)
set out $::env(OUT)
set project [pwd]
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Corners: slow alone unless the stage asks for more
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
set ::env(FLOW_CORNER) [lindex $flow_corners 0]
define_corners {*}$flow_corners
# The kit's Liberty has timing groups on output pins, which STA-1212 reports thousands of times.
suppress_message STA 1212
foreach corner $flow_corners {
    set suffix [dict get {slow SS typical TT fast FF} $corner]
    foreach lib [kit_libs $suffix] {
        read_liberty -corner $corner $lib
    }
    if {$design eq "ldpc_cluster"} {
        read_liberty -corner $corner build/flow/ldpc_engine/ldpc_engine_$corner.lib
    }
}

# Either the netlist (floorplan) or the previous checkpoint
proc open_checkpoint {name} {
    global out
    read_db $out/$name.odb
}

proc open_netlist {netlist} {
    global kit_tech_lef kit_cell_lefs kit_macro_lefs design
    read_lef $kit_tech_lef
    foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
        read_lef $lef
    }
    if {$design eq "ldpc_cluster"} {
        read_lef build/flow/ldpc_engine/ldpc_engine.lef
    }
    read_verilog $netlist
    link_design $design
}

proc read_constraints {} {
    global project design
    read_sdc $project/constraints/$design.sdc
}

# Wire parasitics: the kit's layer values, clock nets estimated on M5 where the tree runs
proc set_wire_parasitics {} {
    global kit_dir
    source $kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc save_checkpoint {name} {
    global out
    write_db $out/$name.odb
}

# Hold repair with the kit's hold buffers, from the longest delay to the shortest. Each pass stops
# short of the margin by less than the next cell's delay (HB2xp67 about 20 ps and HB1xp67 about
# 13 ps at FF), so a path short by a few ps takes HB1xp67, at 57% of the area of HB4xp67. Given
# every size at once, the resizer took HB4xp67 for nearly every path, one on each scan path, where
# most were short by less than 13 ps (area trial 3).
proc repair_hold_in_steps {margin} {
    foreach {cell short} {HB4xp67 20 HB2xp67 13 HB1xp67 0} {
        unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_R]
        repair_timing -hold -hold_margin [expr {$margin - $short}] -setup_margin 0
        set_dont_use [get_lib_cells */${cell}_ASAP7_75t_R]
    }
}
