# Grid stage of the top: the power grid rebuilt on the routed database with denser M7 over the
# engines and the widest M8/M9 mesh, and the signal nets that the new M7 rails cross routed again,
# ahead of the ECO stage
#
# The top's static drop at the engines was 2.42% on VDD and 2.82% on VSS against 1.5% (run cluster
# signoff 2). Sign-off's solver draws each engine strap's current at the strap's node nearest the
# engine's centre; from there the current runs along the strap to the top's nearest M7 rail of its
# net, which came every 10.8 um, and then through the M8/M9 mesh. An estimate with the engines'
# power on the grid alone, fed at the bumps (run cluster grid 1), read the same 2.42% and 2.82%
# for the pdn stage's grid, and 1.08% and 1.24% with M7 every 1.35 um and the mesh below. This
# stage builds:
# - over each engine, a macro grid of M7 rails of 0.544 um, a rail every 1.35 um, alternating VSS
#   and VDD so that the engine's centre lies midway between two rails, 0.675 um from each (pdngen
#   then keeps the core's M7 off the engines);
# - the M8/M9 mesh at the kit's widest strap (2.0 um) with the deck's spacing for long edges
#   (1.0 um), a rail every 3 um, on the same centres as the bumps' lattice needs.
# The rest repeats the pdn stage's grid, which pdngen builds again unchanged. The layout was
# placed and routed with the pdn stage's grid, whose M7 over the engines was sparse; so the signal
# nets with M7 wire over the engines (flow/grid_nets.py) lose their wires and are routed again.
source [file dirname [info script]]/open.tcl
open_checkpoint 8_route
set block [ord::get_db_block]

# Nets to route again, listed by flow/grid_nets.py on the routed checkpoint
set listing [open $out/grid_nets.txt]
set rerouted {}
foreach name [split [string trim [read $listing]] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "grid: no net $name" }
    lappend rerouted $net
}
close $listing
puts "grid: [llength $rerouted] signal nets to route again"

# The old grid off, its M9 pins too (left in place, they kept pdngen from laying most of the new
# M9 straps), and the new one on
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.2
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name engines -macro -cells ldpc_engine -halo {1.08 0.54 1.08 0.54}
# The first rail's offset from the engine's edge puts the engine's centre (76.302 um in) midway
# between a VSS and a VDD rail.
add_pdn_stripe -grid engines -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.027
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engines -layers {M7 M8}
pdngen
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# The listed nets routed again around the new rails
set_routing_layers -signal M2-$level_top_layer($design) -clock $level_clock_layers($design)
set_global_routing_layer_adjustment M2-$level_top_layer($design) $level_route_adjustment($design)
global_route -start_incremental
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $out/grid_drc.rpt -via_in_pin_bottom_layer M5 -via_in_pin_top_layer M6 \
    -droute_end_iter 64 -or_seed 1 -verbose 1
check_antennas -report_file $out/grid_antennas.rpt
save_checkpoint 8_grid
