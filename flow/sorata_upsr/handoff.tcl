source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/query.tcl
set corner $::env(VIEW_CORNER)

# One corner a session, since with several loaded the fast view takes the
# slow clock-to-output. The driving cells of the constraints stay out, or
# every arc of the view would carry the delay of the cell that drives the
# clock port.
read_corners [list $corner]
set ::clock_tree_built 1
read_db $build/final.odb
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints $::env(TOP_SDC)
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]
read_spef $build/sorata_upsr_$corner.spef

write_timing_model -library_name sorata_upsr_$corner -cell_name sorata_upsr $build/sorata_upsr_$corner.lib

# abstract, written once with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/sorata_upsr.lef
}
