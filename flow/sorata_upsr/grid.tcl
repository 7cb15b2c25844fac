# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal2 runs east to west over the whole die and carries the block's pins.
# Its pitch, near 75 um, divides a partition and its channel into whole
# steps. Each partition then sees the same straps, and one strap runs along
# the middle of each channel, clear of the partitions' edges.
# The first TopMetal1 pair lies inside the west strip, whose rows meet the
# rest of the grid only through the channels, and the pairs repeat over the
# top strip.
set stack [expr {$port_height + $channel}]
set supply_pitch [expr {$stack / round($stack / 75.0)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing [expr {$west_strip / 2 - 2.2}] -pitch 75.6 \
    -offset [expr {$west_strip / 4 - 1.1}]
set supply_offset [expr {fmod($port_height + $channel / 2, $supply_pitch) - 2.5}]
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch $supply_pitch -offset $supply_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions bring their own TopMetal1 supply pins
define_pdn_grid -name partitions -macro -cells upsr_port -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# the rotated RAM's Metal4 supply pins run east to west, so TopMetal1 crosses them
define_pdn_grid -name state_ram -macro -cells $ram_cell -grid_over_boundary
add_pdn_stripe -grid state_ram -layer TopMetal1 -width 2.2 -pitch 25.2 -offset 4.0
add_pdn_connect -grid state_ram -layers {Metal4 TopMetal1}
add_pdn_connect -grid state_ram -layers {TopMetal1 TopMetal2}

pdngen
