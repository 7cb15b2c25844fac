source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/query.tcl
source [file dirname [info script]]/figures.tcl
source [file dirname [info script]]/../common/eco.tcl
read_corners {slow fast}

set ::clock_tree_built 1
read_db $build/route.odb
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1
set_dont_use {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}
set title "ECO on the routed top, extracted with the capacitance times 1.12 at slow and 0.88 at fast"

# routed database as it stands
set checks [check_routed $build/eco]
read_extraction $build/eco.spef
set before [eco_figures {slow fast}]
set repairs [eco_repairs $before]

if {![llength $repairs]} {
    write_eco_report $build/eco.rpt $title $before {} {} {} $checks
    file copy -force $build/route.odb $build/eco.odb
    file mtime $build/eco.odb [clock seconds]
} else {
    set cells [cell_places]
    set nets [net_pins]
    remove_fillers
    global_route -start_incremental

    # Repair keeps the margins of the route stage's rounds on extracted wires, and the clock trees
    # stay as the trim left them, which the last steps of setup repair would change. Up to three
    # passes run, because a setup repair that trades slack against hold can stop short.
    set setup_margin 0.1
    set hold_margin 0.05
    set needed $repairs
    for {set pass 1} {$pass <= 3 && [llength $needed]} {incr pass} {
        if {"design" in $needed} {
            repair_design
        }
        if {"setup" in $needed} {
            repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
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
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set checks [check_routed $build/eco]

    # The database is written before extraction, which drops the router's patches.
    write_db $build/eco.odb
    read_extraction $build/eco.spef
    write_eco_report $build/eco.rpt $title $before [eco_figures {slow fast}] $changes $rerouted $checks
}
