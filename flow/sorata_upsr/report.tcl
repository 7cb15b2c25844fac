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
puts $report "\nclock      endpoints  setup WNS  setup TNS   hold WNS   hold TNS   (ns)"
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set figures {}
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1000000 -endpoint_path_count 1]
        set worst ""
        set total 0.0
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
        if {$worst eq ""} {
            lappend figures none 0.000
        } else {
            lappend figures [format %.3f $worst] [format %.3f $total]
        }
    }
    puts $report [format "%-10s %9d %10s %10s %10s %10s" $clock [llength $paths] {*}$figures]
}
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/placed_hold.rpt
check_setup -verbose > $build/placed_check.rpt
report_design_area
