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
# The routed checkpoint
open_checkpoint [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "8_route"}]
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

# A level's own steps, where it has them: eco_level_clocks ahead of the setup repair and
# eco_level_hold after the slew swaps
set level_steps [file dirname [info script]]/eco_$design.tcl
if {[file exists $level_steps]} {
    source $level_steps
}

# The resizer's swaps report to the global router, which must be loaded first.
set_routing_layers -signal M2-$level_top_layer($design) -clock $level_clock_layers($design)
global_route -start_incremental
if {[info procs eco_level_clocks] ne ""} {
    eco_level_clocks
}
# Setup margin of the swaps. The top's margin covers what its own timing reads better than the
# checks do on its output paths: sign-off read out_valid_reg to out_last 5.2 ps worse than this stage
# (-0.013 ps against +5.2 ps), and flat timing through both netlists read it 15.5 ps worse than
# sign-off, for a cause not yet found (run release 2). The engine's margin covers its input paths
# through the first post-route stage's hold buffers: this stage read llr_data[11] to
# llr_data_q[11]_reg at +4.1 ps and sign-off at -0.4 ps (run engine eco 6).
set eco_setup_margin [dict get {ldpc_engine 10 ldpc_cluster 25} $design]
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -repair_tns 100

# The resizer's swaps follow its equivalent cells, which join a hold buffer (HB4xp67) to a plain
# one (BUFx4). A swap to another cell is taken back to the old cell in the new flavour.
proc cell_base {name} {
    regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base flavour
    return [list $base $flavour]
}
set taken_back 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $masters_before [$inst getName]]} continue
    set before [dict get $masters_before [$inst getName]]
    set after [[$inst getMaster] getName]
    if {$before eq $after} continue
    lassign [cell_base $before] base_before
    lassign [cell_base $after] base_after flavour
    if {$base_before eq $base_after} continue
    set master [[ord::get_db] findMaster ${base_before}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} { set master [[ord::get_db] findMaster $before] }
    $inst swapMaster $master
    incr taken_back
}
puts "eco: $taken_back swaps to another cell taken back"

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

# A port's own slew is set by the cell that drives its net (scan_out[55] at 91.0 ps in run cluster
# eco 2, driven by a BUFx5 of the L flavour).
proc pin_driver {pin} {
    set slash [string last / $pin]
    if {$slash < 0} {
        set port [[ord::get_db_block] findBTerm $pin]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "eco: no port $pin"
        }
        foreach other [[$port getNet] getITerms] {
            if {[$other isOutputSignal]} {
                return [$other getInst]
            }
        }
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

if {[info procs eco_level_hold] ne ""} {
    eco_level_hold
}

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
