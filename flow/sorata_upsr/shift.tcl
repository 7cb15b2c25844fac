source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/query.tcl
read_corners slow

# the placed design in the shift mode
read_db $build/placed.odb
read_constraints $::env(TOP_SHIFT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
check_constrained
check_exceptions

set report [open $build/placed_shift.rpt w]
report_clocks $report
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/placed_shift_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/placed_shift_hold.rpt
