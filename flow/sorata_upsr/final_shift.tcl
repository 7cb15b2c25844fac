source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/query.tcl
read_corners {slow fast}

# the routed design in the shift mode
set ::clock_tree_built 1
read_db $build/final.odb
read_constraints $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $build/sorata_upsr_$corner.spef
}
check_constrained
check_exceptions
write_sdc -map_hpins $build/sorata_upsr.shift.sdc

set report [open $build/final_shift.rpt w]
puts $report "routed, extracted, shift mode"
report_clocks $report {slow fast}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/final_shift_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/final_shift_hold.rpt
