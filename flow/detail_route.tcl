# Detailed route on the global routes saved with the checkpoint
source [file dirname [info script]]/open.tcl
open_checkpoint 7_global_route

set_routing_layers -signal M2-$level_top_layer($design) -clock $level_clock_layers($design)

# Clock nets above the leaf cells onto their clock layers. The global router keeps to the clock
# layers only on a clock net without a register clock pin, and a clock gate's pin counts as one, so
# nets that feed gates came out on M2 to M4 (run closure 7: 340.9 um of the engine's first-level
# clock wire below M5). On each clock net whose loads are all tree cells or blocks, every guide below
# the clock layers other than the stacks over its pins moves to both clock layers, and each pin's
# stack reaches them.
proc lift_clock_guides {} {
    global level_clock_layers design
    set tech [ord::get_db_tech]
    set clock_layers [lmap name [split $level_clock_layers($design) -] {$tech findLayer $name}]
    set lowest [[lindex $clock_layers 0] getRoutingLevel]
    set highest [[lindex $clock_layers end] getRoutingLevel]
    set nets 0
    set length 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set above 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] && ![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
                set above 0
                break
            }
        }
        if {!$above} continue

        set pin_cells {}
        foreach guide [$net getGuides] {
            if {[$guide isConnectedToTerm]} {
                set box [$guide getBox]
                dict set pin_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
            }
        }
        set low {}
        set stacks {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set level [[$guide getLayer] getRoutingLevel]
            if {[dict exists $pin_cells $cell]} {
                dict set stacks $cell $level 1
            } elseif {$level < $lowest} {
                lappend low $guide
            }
        }
        if {![llength $low]} continue

        foreach guide $low {
            set box [$guide getBox]
            set length [expr {$length + abs([$box dx] - [$box dy])}]
            set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbGuide_destroy $guide
            foreach layer $clock_layers {
                odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$cell] 0
            }
        }
        dict for {cell levels} $stacks {
            for {set level 1} {$level <= $highest} {incr level} {
                if {[dict exists $levels $level]} continue
                set layer [$tech findRoutingLayer $level]
                odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$cell] 0
            }
        }
        incr nets
    }
    puts "detail route: guides of $nets clock nets, [format %.1f [ord::dbu_to_microns $length]] um, moved onto\
        $level_clock_layers($design)"
}
lift_clock_guides

# Vias may land inside pins on M5 and M6: with the engine's clock pin 10 nm off the M5 tracks, the
# top's router found no way onto it in a mirrored engine (DRT-0255). The pin is now on a track.
detailed_route -output_drc $out/route_drc.rpt -via_in_pin_bottom_layer M5 -via_in_pin_top_layer M6 \
    -droute_end_iter 64 -or_seed 1 -verbose 1

check_antennas -report_file $out/route_antennas.rpt
save_checkpoint 8_route
