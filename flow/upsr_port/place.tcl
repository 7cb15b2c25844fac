source flow/upsr_port/settings.tcl
source flow/common/stage.tcl
set_thread_count $threads
load_stage $build_dir/5_grid.odb

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density

save_stage $build_dir/6_place.odb
