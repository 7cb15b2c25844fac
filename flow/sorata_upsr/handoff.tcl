source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/query.tcl
set corner $::env(VIEW_CORNER)

# The typical view is only handed off, so the flow's sessions never read its libraries.
dict set corner_libs typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${ram_cell}_typ_1p20V_25C.lib $::env(PORT_TYP_LIB)]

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

# the final stage's extraction, nominal at typical and scaled at slow and fast
read_spef [expr {$corner eq "typ" ? "$build/sorata_upsr.spef" : "$build/sorata_upsr_$corner.spef"}]

# The constraints' derates are taken out, because the model keeps them in its setup and hold
# constraints alone, about 0.2 ns on the line inputs at slow, and the view's user applies its own.
unset_timing_derate

write_timing_model -library_name sorata_upsr_$corner -cell_name sorata_upsr $build/sorata_upsr_$corner.lib

# abstract, written once with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/sorata_upsr.lef
}
