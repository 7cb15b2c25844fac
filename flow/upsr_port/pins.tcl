source flow/upsr_port/settings.tcl
source flow/common/stage.tcl
set_thread_count $threads
load_stage $build_dir/2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_urx [expr {double([$die xMax]) / $dbu}]
set die_ury [expr {double([$die yMax]) / $dbu}]

# east band between the two rows of RAMs, whose lower metals block the edge beside them
set band_low 0.0
set band_high $die_ury
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$die yMax] / 2} {
        set band_low [expr {max($band_low, double([$box yMax]) / $dbu)}]
    } else {
        set band_high [expr {min($band_high, double([$box yMin]) / $dbu)}]
    }
}

set west {}
set east {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $mid_height_pins} continue
    set on_west 0
    foreach pattern $west_pins {
        if {[string match $pattern $name]} {
            set on_west 1
        }
    }
    if {$on_west} {
        lappend west $name
    } else {
        lappend east $name
    }
}

# Pins use the two horizontal layers left to signals at the side edges, two tracks apart.
set pitch [expr {$pin_spacing_tracks * $track_pitch_y}]
set east_room [expr {int(($band_high - $band_low) / $pitch) * [llength $pin_layers]}]
puts "pins: [llength $west] west, [llength $east] east in a band of [format %.1f [expr {$band_high - $band_low}]] um with room for $east_room"
if {[llength $east] + [llength $mid_height_pins] > $east_room} {
    error "[llength $east] east pins do not fit the band between the RAM rows"
}

# sys_clk and sys_rst_n at mid-height on the east edge, where the trunk and its gate arrive
set middle [expr {$die_ury / 2}]
set offset 0.0
foreach name $mid_height_pins {
    place_pin -pin_name $name -layer [lindex $pin_layers 0] -location [list $die_urx [expr {$middle + $offset}]] -force_to_die_boundary
    set offset [expr {$offset + 2 * $pitch}]
}

set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region [format "right:%.2f-%.2f" $band_low $band_high]
place_pins -hor_layers $pin_layers -ver_layers {Metal2 Metal4} -min_distance $pin_spacing_tracks -min_distance_in_tracks

save_stage $build_dir/3_pins.odb
