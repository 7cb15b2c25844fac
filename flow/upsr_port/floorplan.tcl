source flow/upsr_port/settings.tcl
source flow/common/stage.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $ram_lef
read_libraries
read_verilog $netlist
link_design $design
read_checked_sdc $sdc_file

# area with flops at scan size
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# core inside the frozen outline, on whole sites and rows
foreach lib [$db getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set margin_x [expr {ceil($core_margin / $track_pitch_x) * $track_pitch_x}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
foreach {side step} [list $core_width $site_width $core_height $row_height] {
    if {abs($side / $step - round($side / $step)) > 1e-6} {
        error [format "floorplan: a core side of %.2f um is no whole number of %.2f um steps" $side $step]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f %%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]
if {$utilization > $target_utilization} {
    error [format "floorplan: the cells need %.0f um2 of core at %g %% utilization, more than the frozen core of %.0f um2" \
        [expr {($cell_area + $macro_area) / $target_utilization}] [expr {100 * $target_utilization}] \
        [expr {$core_width * $core_height}]]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
set_routing_layers -signal $signal_layers

save_stage $build_dir/1_floorplan.odb
