source flow/upsr_port/settings.tcl
source flow/common/stage.tcl
source flow/common/parasitics.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)

# One corner a session, since with several loaded the fast view takes the slow clock-to-output.
# The constraints' driving cells stay out, or every arc of the view would carry the delay of the
# cell that drives the clock port.
set ::clock_tree_built 1
read_db $build_dir/final.odb
read_libraries $corner
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_checked_sdc $sdc_file
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# The view's clock latency and every input pin's capacitance (wire and pins
# behind it) come from the corner's own extraction.
use_cut_resistances $tech_lef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/views_$corner.nominal.spef
scale_spef $build_dir/views_$corner.nominal.spef $build_dir/views_$corner.spef [dict get $::capacitance_factors $corner]
read_spef $build_dir/views_$corner.spef

# The model would keep the constraints' derates in its setup and hold arcs,
# and the top derates them again.
unset_timing_derate

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib