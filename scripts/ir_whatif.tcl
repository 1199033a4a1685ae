# Estimate of the top's static drop on a power grid, to compare grids before a layout is built:
#
#   WHATIF_ODB=2_pdn.odb WHATIF_BUMPS=bumps.toml WHATIF_OHMS=IR_DIR/VSS.tcl WHATIF_ENGINE_MW=107 \
#   WHATIF_NET=VSS WHATIF_STEM=out/VSS openroad -exit scripts/ir_whatif.tcl
#
# Each hardened block draws WHATIF_ENGINE_MW from the net, the top's own cells nothing (about 1% of
# the cluster's power); the net is fed at the bump points of a bump map in the form of
# signoff/ldpc_cluster.bumps.toml, each a 1.6 um square on its layer; the layers' sheet and via
# resistances are those of a sign-off IR run's script (WHATIF_OHMS). The solver is OpenROAD's
# analyze_power_grid, which writes STEM.voltage.csv and reports the worst drop. This is not a
# sign-off check: it reproduced sign-off's 2.42% and 2.82% on the pdn stage's grid (run cluster
# grid 1), and serves to rank grids.
set odb $::env(WHATIF_ODB)
set bumps $::env(WHATIF_BUMPS)
set ohms_file $::env(WHATIF_OHMS)
set engine_w [expr {$::env(WHATIF_ENGINE_MW) * 1e-3}]
set net_name $::env(WHATIF_NET)
set stem $::env(WHATIF_STEM)
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stream [open $ohms_file]
set text [read $stream]
close $stream
if {![regexp {set ::so::ohms (\[list [^\]]*\])} $text -> ohms_expr]} { error "ir_whatif: no ::so::ohms in $ohms_file" }
set ohms [eval [string range $ohms_expr 1 end-1]]
dict for {layer value} $ohms { set l [$tech findLayer $layer]; if {$l ne "NULL"} { $l setResistance $value } }
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
set engines 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { psm::set_inst_power $inst [sta::cmd_scene] $engine_w; incr engines }
}
puts "whatif: $engines engines at $::env(WHATIF_ENGINE_MW) mW"
# bump points of the rail from the toml: ["M9", x, y]
set net [$block findNet $net_name]
set in 0
set points {}
set stream [open $bumps]
set bump_lines [split [read $stream] "\n"]
close $stream
foreach line $bump_lines {
    if {[regexp {^sources\.(\S+) = \[} $line -> rail]} { set in [expr {$rail eq $net_name}]; continue }
    if {$in && [regexp {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $line -> layer x y]} { lappend points [list $layer $x $y] }
}
if {![llength $points]} { error "ir_whatif: no source points on $net_name in $bumps" }
puts "whatif: [llength $points] source points on $net_name"
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] { foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] { odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE }
    odb::dbBPin_destroy $pin
} }
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net whatif_source] }
set pin [odb::dbBPin_create $port]
set half [ord::microns_to_dbu 0.8]
foreach p $points {
    lassign $p layer x y
    set cx [ord::microns_to_dbu $x]; set cy [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx-$half}] [expr {$cy-$half}] [expr {$cx+$half}] [expr {$cy+$half}]
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $net_name -voltage_file $stem.voltage.csv
