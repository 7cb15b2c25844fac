set report [open $build/placed.rpt w]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# area
set cells 0.0
set macros 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } else {
        set cells [expr {$cells + $area}]
    }
}
set rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
}
puts $report [format "die            %.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts $report [format "macros         %.0f um2" $macros]
puts $report [format "cells          %.0f um2 in %d instances" $cells [llength [$block getInsts]]]
puts $report [format "utilization    %.1f %% of the row area (%.0f um2)" [expr {100 * $cells / $rows}] $rows]

# the top strip alone, east of the partition column
set column_edge 0
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "upsr_port"} {
        set column_edge [expr {max($column_edge, [[$instance getBBox] xMax])}]
    }
}
set strip_cells 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$master isBlock] && [[$instance getBBox] xMin] >= $column_edge} {
        set strip_cells [expr {$strip_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set strip_rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $column_edge} {
        set strip_rows [expr {$strip_rows + [um [$box dx]] * [um [$box dy]]}]
    }
}
puts $report [format "top strip      %.1f %% of its row area (%.0f um2)" [expr {100 * $strip_cells / $strip_rows}] $strip_rows]

# timing per clock at the slow corner, placement parasitics
report_clocks $report
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/placed_hold.rpt
with_output_to_variable gaps { check_setup -verbose }
set report [open $build/placed_check.rpt w]
puts -nonewline $report [without_spare_clocks $gaps]
close $report
report_design_area
