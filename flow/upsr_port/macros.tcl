source flow/upsr_port/settings.tcl
source flow/common/stage.tcl
set_thread_count $threads
load_stage $build_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ram_master} {
        lappend rams [$inst getName]
    }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 4} {
    error "expected four $ram_master, found [llength $rams]"
}

# The RAM's pins all lie on its bottom edge. The north row keeps R0 so that they face south into
# the middle band, and the south row is mirrored (MX) so that they face north.
set master [$db findMaster $ram_master]
set ram_width [expr {double([$master getWidth]) / $dbu}]
set ram_height [expr {double([$master getHeight]) / $dbu}]
foreach lib [$db getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set east_x [expr {$core_llx + floor(($core_urx - $ram_width - $core_llx) / $site_width) * $site_width}]
set west_x [expr {$core_llx + floor(($east_x - $macro_halo - $ram_width - $core_llx) / $site_width) * $site_width}]
set north_y [expr {$core_lly + floor(($core_ury - $ram_height - $core_lly) / $row_height) * $row_height}]
if {$west_x < $core_llx + $macro_halo} {
    error "core of [expr {$core_urx - $core_llx}] um is too narrow for two RAMs and their halo"
}
if {$core_ury - $core_lly < 2 * ($ram_height + $macro_halo)} {
    error "core of [expr {$core_ury - $core_lly}] um is too short for two rows of RAMs and their halo"
}

# two rows along the north and south edges, pushed east
set slots [list \
    [list $west_x $north_y R0] \
    [list $east_x $north_y R0] \
    [list $west_x $core_lly MX] \
    [list $east_x $core_lly MX]]
foreach name $rams slot $slots {
    lassign $slot x y orientation
    set inst [$block findInst $name]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %s at %.2f %.2f %s" $name [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# keep-out around each RAM for its pin escape and the supply straps
set halo [expr {round($macro_halo * $dbu)}]
foreach name $rams {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage $build_dir/2_macros.odb
