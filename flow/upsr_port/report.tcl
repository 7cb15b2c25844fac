source flow/upsr_port/settings.tcl
source flow/common/stage.tcl
set_thread_count $threads
load_stage $build_dir/7_stitch.odb
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# constraints: every endpoint and port timed
source flow/common/spares.tcl
with_output_to_variable gaps { check_setup -verbose }
set gaps [without_spare_clocks $gaps]
if {[string trim $gaps] ne ""} {
    puts $gaps
    lappend faults "check_setup reports gaps in the constraints"
}
with_output_to_variable untimed { report_checks -unconstrained -format end -path_group unconstrained }
if {[regexp {\(unconstrained\)|\mUNCONSTRAINED\M} $untimed]} {
    puts $untimed
    lappend faults "unconstrained paths remain"
}

# macros: fixed, inside the core, apart from each other, pins facing the middle band
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    set north [expr {[$box yMin] > $middle}]
    if {($north && [$inst getOrient] ne "R0") || (!$north && [$inst getOrient] ne "MX")} {
        lappend faults "macro $name in [$inst getOrient] turns its pins away from the middle band"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend faults "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[catch {check_placement -verbose} message]} {
    lappend faults "illegal placement: $message"
}

# supplies: every supply pin on a net, and both grids joined
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "grid $net: $message"
    }
}

# timing at the slow corner, per clock and per group of exceptions
proc group_figures {group delay} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} {
        return {- 0.0 0}
    }
    set failing [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach end $failing {
        set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
    }
    return [list [sta::time_sta_ui [[lindex $worst 0] slack]] $total [llength $failing]]
}
set timing {}
foreach group {sys_clk rx_clk {path delay} asynchronous} {
    foreach delay {max min} {
        lassign [group_figures $group $delay] worst total count
        if {$worst ne "-"} {
            set worst [format %.3f $worst]
        }
        lappend timing [format "%-12s %-5s %8s %10.3f %6d" [string map {" " _} $group] [expr {$delay eq "max" ? "setup" : "hold"}] $worst $total $count]
    }
}

# area and cells
set std_area 0.0
set macro_area 0.0
set counts [dict create macros 0 flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 logic 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict incr counts macros
        continue
    }
    set std_area [expr {$std_area + $area}]
    switch -glob $name {
        sg13g2_sdf* - sg13g2_df* { dict incr counts flops }
        sg13g2_slgcp* - sg13g2_lgcp* { dict incr counts clock_gates }
        sg13g2_buf* - sg13g2_dlygate* { dict incr counts buffers }
        sg13g2_inv* { dict incr counts inverters }
        sg13g2_tie* { dict incr counts ties }
        default { dict incr counts logic }
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

set report [open $build_dir/placed.rpt w]
puts $report "design $design, placed, slow corner 1.08 V 125 C"
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "utilization %.1f %% (cells %.0f um2, RAMs %.0f um2, core %.0f um2)" \
    [expr {100.0 * ($std_area + $macro_area) / $core_area}] $std_area $macro_area $core_area]
puts $report "cells [llength [$block getInsts]]: [join [lmap {kind count} $counts {string cat $kind " " $count}] {, }]"
puts $report ""
puts $report [format "%-12s %-5s %8s %10s %6s" group check wns tns ends]
foreach line $timing {
    puts $report $line
}
puts $report ""
puts $report "faults [llength $faults]"
foreach fault $faults {
    puts $report "  $fault"
}
close $report

write_def $build_dir/placed.def
save_stage $build_dir/placed.odb

if {[llength $faults]} {
    foreach fault $faults {
        puts "fault: $fault"
    }
    error "[llength $faults] faults in the placed design"
}
