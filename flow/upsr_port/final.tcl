source flow/upsr_port/settings.tcl
source flow/common/stage.tcl
source flow/upsr_port/figures.tcl
set_thread_count $threads
set ::clock_tree_built 1
load_stage $build_dir/11_eco.odb {slow fast}
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# checks of the routed design
set antennas [check_antennas -report_file $build_dir/final_antenna.rpt]
drt::check_drc -output_file $build_dir/final_drc.rpt
set file [open $build_dir/final_drc.rpt]
set drc [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set wiring [check_wiring]
check_placement

if {$drc || $antennas || $wiring} {
    write_def $build_dir/final_failed.def
    error "routed design: $drc DRC violations, $antennas antenna violations, $wiring wiring faults"
}

# The database and DEF are written before extraction, which drops the router's patches.
save_stage $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $build_dir/upsr_port.spef
write_figures $build_dir/final_timing.rpt "design $design, routed, extracted" {slow fast}

# static drop at the slow corner, fed over the TopMetal1 pins
set_power_activity -input -activity $input_activity
set drops {}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -voltage_file $build_dir/final_ir_$net.csv
    set file [open $build_dir/final_ir_$net.csv]
    set worst 0.0
    foreach line [lrange [split [read $file] \n] 1 end] {
        set voltage [lindex [split $line ,] end]
        if {![string is double -strict $voltage]} continue
        set worst [expr {max($worst, $net eq "VDD" ? 1.08 - $voltage : $voltage)}]
    }
    close $file
    lappend drops $net $worst
}

# cells by kind and area
set counts [dict create macros 0 flops 0 clock_gates 0 buffers 0 hold_cells 0 inverters 0 ties 0 diodes 0 fill 0 logic 0]
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict incr counts macros
        continue
    }
    switch -glob $name {
        sg13g2_fill_* { dict incr counts fill; continue }
        sg13g2_sdf* - sg13g2_df* { dict incr counts flops }
        sg13g2_slgcp* - sg13g2_lgcp* { dict incr counts clock_gates }
        sg13g2_dlygate* { dict incr counts hold_cells }
        sg13g2_buf* { dict incr counts buffers }
        sg13g2_inv* { dict incr counts inverters }
        sg13g2_tie* { dict incr counts ties }
        sg13g2_antenna* { dict incr counts diodes }
        default { dict incr counts logic }
    }
    set std_area [expr {$std_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
with_output_to_variable wires { report_wire_length -summary }

set report [open $build_dir/final.rpt w]
puts $report "design $design, routed"
puts $report [format "utilization %.1f %% (cells %.0f um2, RAMs %.0f um2, core %.0f um2)" \
    [expr {100.0 * ($std_area + $macro_area) / $core_area}] $std_area $macro_area $core_area]
puts $report "cells: [join [lmap {kind count} $counts {string cat $kind " " $count}] {, }]"
puts $report "router DRC violations $drc, antenna violations $antennas, wiring faults $wiring"
foreach {net drop} $drops {
    puts $report [format "static drop %s %.2f mV, %.2f %% of 1.08 V" $net [expr {1000 * $drop}] [expr {100 * $drop / 1.08}]]
}
puts $report $wires
close $report
