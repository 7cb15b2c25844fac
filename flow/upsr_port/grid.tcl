source flow/upsr_port/settings.tcl
source flow/common/stage.tcl
set_thread_count $threads
load_stage $build_dir/4_scan.odb

# supplies, the RAM's array supply joined to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails, Metal5 and TopMetal1 straps
# The TopMetal1 straps are the supply pins that the top joins from TopMetal2. Each Metal5 strap
# runs midway between two rails, because one laid over a rail of the other net blocks the stacked
# vias of that rail to TopMetal1, and pdngen then stops on unrepaired channels.
set block [ord::get_db_block]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / [$block getDbUnitsPerMicron]}]
set strap_pitch [expr {$strap_rows * $row_height}]
set strap_offset [expr {($strap_rows / 4 + 0.5) * $row_height}]
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# Metal5 straps across the RAMs' upright Metal4 supply pins
define_pdn_grid -name ram_grid -macro -cells $ram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid ram_grid -layer Metal5 -width $ram_strap_width -pitch $ram_strap_pitch -offset [expr {$ram_strap_pitch / 2}]
add_pdn_connect -grid ram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid ram_grid -layers {Metal5 TopMetal1}

pdngen

save_stage $build_dir/5_grid.odb
write_def $build_dir/floorplan.def
