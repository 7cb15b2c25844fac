source flow/upsr_port/settings.tcl
source flow/common/stage.tcl
set_thread_count $threads
set mode $::env(HANDOFF_MODE)

# The port delays count from the mean clock arrival of the routed tree, so the constraints are
# read on the extracted database and written out with those numbers.
set ::clock_tree_built 1
read_db $build_dir/final.odb
read_libraries slow
read_spef $build_dir/upsr_port.spef
read_checked_sdc constraints/upsr_port.$mode.sdc
set_propagated_clock [all_clocks]

write_sdc $build_dir/$design.$mode.sdc
