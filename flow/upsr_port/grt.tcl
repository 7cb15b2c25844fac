source flow/upsr_port/settings.tcl
source flow/common/stage.tcl
source flow/upsr_port/figures.tcl
set_thread_count $threads
set ::clock_tree_built 1
load_stage $build_dir/8_cts.odb {slow fast}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# A diode beside each input pin protects the gates behind it from the top's wires, which the
# partition's abstract cannot show to the antenna check at the top.
set db [ord::get_db]
set block [ord::get_db_block]
set diode [$db findMaster $antenna_cell]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set inst [odb::dbInst_create $block $diode "port_diode_$diodes"]
    set box [$bterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$bterm getNet]
    incr diodes
}
puts "antenna: $diodes diodes at the input pins"
global_connect
detailed_placement

# routing capacity kept free on the crowded lower layers
set_global_routing_layer_adjustment Metal2 $grt_adjust_metal2
set_global_routing_layer_adjustment Metal3 $grt_adjust_metal3
set_global_routing_layer_adjustment Metal4-Metal5 $grt_adjust_upper
global_route -verbose -congestion_report_file $build_dir/grt_congestion.rpt
estimate_parasitics -global_routing
write_figures $build_dir/grt_first.rpt "design $design, global routes before repair" {slow fast}

# repair on the global routes, then the routes of what moved
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

write_figures $build_dir/grt.rpt "design $design, global routes after repair" {slow fast}
save_stage $build_dir/9_grt.odb
