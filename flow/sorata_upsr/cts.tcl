source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/query.tcl
source [file dirname [info script]]/figures.tcl
read_corners {slow fast}

read_db $build/placed.odb
read_constraints $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1
set_dont_use {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}
estimate_parasitics -placement

# trunks, trees and insertion
source [file dirname [info script]]/trunk.tcl

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
# The state RAM's address and data pins need a hold margin, and the same
# 0.1 ns serves the rest.
set hold_margin 0.1
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# stage report
set report [open $build/cts.rpt w]
puts $report "clock trees built, repaired at both corners, placement estimates"
report_clocks $report {slow fast}
clock_table $report $partitions
foreach check {max_slew max_capacitance max_fanout} {
    with_output_to_variable text { report_check_types -$check -violators }
    puts $report "\n$check violations: [regexp -all -line {\(VIOLATED\)} $text]"
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/cts_hold.rpt
write_db $build/cts.odb
