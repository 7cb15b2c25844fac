source flow/upsr_port/settings.tcl
source flow/common/stage.tcl
source flow/common/eco.tcl
set_thread_count $threads
set ::clock_tree_built 1
load_stage $build_dir/10_route.odb {slow fast}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set title "design $design, ECO on the routed database, extracted"

# routed database as it stands
set checks [check_routed $build_dir/eco]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set before [eco_figures {slow fast}]
set repairs [eco_repairs $before]

if {![llength $repairs]} {
    write_eco_report $build_dir/eco.rpt $title $before {} {} {} $checks
    file copy -force $build_dir/10_route.odb $build_dir/11_eco.odb
    file mtime $build_dir/11_eco.odb [clock seconds]
} else {
    set cells [cell_places]
    set nets [net_pins]
    remove_fillers
    set_global_routing_layer_adjustment Metal2 $grt_adjust_metal2
    set_global_routing_layer_adjustment Metal3 $grt_adjust_metal3
    set_global_routing_layer_adjustment Metal4-Metal5 $grt_adjust_upper
    global_route -start_incremental

    # Repair runs with the margins of the earlier stages, in up to three passes, because a setup
    # repair that trades slack against hold can stop short of its target.
    set needed $repairs
    for {set pass 1} {$pass <= 3 && [llength $needed]} {incr pass} {
        if {"design" in $needed} {
            repair_design
        }
        if {"setup" in $needed} {
            repair_timing -setup
        }
        if {"hold" in $needed} {
            repair_timing -hold -hold_margin $hold_margin
        }
        set needed [eco_repairs [eco_figures {slow fast}]]
    }

    set locked [lock_unchanged $cells]
    detailed_placement
    foreach instance $locked {
        $instance setPlacementStatus PLACED
    }

    # wires of what changed
    set changes [cell_changes $cells [cell_places]]
    set rerouted [destroy_changed_wires $nets [net_pins] $changes]
    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1

    filler_placement $fill_cells
    global_connect
    set checks [check_routed $build_dir/eco]

    # The database is written before extraction, which drops the router's patches.
    save_stage $build_dir/11_eco.odb
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    write_eco_report $build_dir/eco.rpt $title $before [eco_figures {slow fast}] $changes $rerouted $checks
}
