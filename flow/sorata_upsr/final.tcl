source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/query.tcl
source [file dirname [info script]]/figures.tcl
read_corners {slow fast}

set ::clock_tree_built 1
read_db $build/eco.odb
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1
set block [ord::get_db_block]
set partitions [partition_instances]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# checks of the routed design
set antennas [check_antennas -report_file $build/final_antenna.rpt]
drt::check_drc -output_file $build/final_drc.rpt
set file [open $build/final_drc.rpt]
set drc [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set wiring [check_wiring]
check_placement -verbose
if {$drc || $antennas || $wiring} {
    write_def $build/final_failed.def
    error "routed design: $drc DRC violations, $antennas antenna violations, $wiring wiring faults"
}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

read_extraction $build/sorata_upsr.spef
check_constrained
check_exceptions
write_sdc -map_hpins $build/sorata_upsr.func.sdc

# cells by kind and area
set counts [dict create macros 0 flops 0 clock_gates 0 buffers 0 delay_cells 0 inverters 0 ties 0 diodes 0 fill 0 logic 0]
set cell_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict incr counts macros
        continue
    }
    switch -glob [$master getName] {
        sg13g2_fill_* { dict incr counts fill; continue }
        sg13g2_sdf* - sg13g2_df* { dict incr counts flops }
        sg13g2_slgcp* { dict incr counts clock_gates }
        sg13g2_dlygate* { dict incr counts delay_cells }
        sg13g2_buf* { dict incr counts buffers }
        sg13g2_inv* { dict incr counts inverters }
        sg13g2_tie* { dict incr counts ties }
        sg13g2_antenna* { dict incr counts diodes }
        default { dict incr counts logic }
    }
    set cell_area [expr {$cell_area + $area}]
}
set rows 0.0
foreach row [$block getRows] {
    set rows [expr {$rows + [um [[$row getBBox] dx]] * [um [[$row getBBox] dy]]}]
}
set die [$block getDieArea]
with_output_to_variable wires { report_wire_length -summary }

set report [open $build/final.rpt w]
puts $report "routed, extracted with the platform's nominal rules, capacitance times 1.12 at slow and 0.88 at fast"
puts $report [format "die %.2f x %.2f um, partitions and RAM %.0f um2" [um [$die dx]] [um [$die dy]] $macro_area]
puts $report [format "utilization %.1f %% of the rows (cells %.0f um2, rows %.0f um2)" [expr {100 * $cell_area / $rows}] $cell_area $rows]
puts $report "cells: [join [lmap {kind count} $counts { string cat $kind " " $count }] {, }]"
puts $report "router DRC violations $drc, antenna violations $antennas, wiring faults $wiring"
puts $report $wires
report_clocks $report {slow fast}
clock_table $report $partitions
foreach check {max_slew max_capacitance max_fanout} {
    with_output_to_variable text { report_check_types -$check -violators }
    puts $report "\n$check violations: [regexp -all -line {\(VIOLATED\)} $text]"
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/final_hold.rpt
