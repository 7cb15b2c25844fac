source flow/upsr_port/settings.tcl
source flow/common/stage.tcl
set_thread_count $threads
set ::clock_tree_built 1
load_stage $build_dir/9_grt.odb {slow fast}
set_routing_layers -signal $signal_layers

# Plain fill goes in before the detailed route, since decap cells break a Metal1 rule of the kit.
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

save_stage $build_dir/10_route.odb
