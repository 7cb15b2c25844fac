source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/query.tcl
read_corners slow

read_verilog $build/synth.v
link_design sorata_upsr
read_constraints $::env(TOP_SDC)

# objects the floorplan is built around
set db [ord::get_db]
set block [ord::get_db_block]
set site [[lindex [$db getLibs] 0] findSite CoreSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set partitions [partition_instances]
set ram [lindex [instances_of $ram_cell] 0]
set port_master [[lindex $partitions 0] getMaster]
set port_width [um [$port_master getWidth]]
set port_height [um [$port_master getHeight]]
# the RAM stands a quarter turn from its drawn orientation
set ram_width [um [[$ram getMaster] getHeight]]
set ram_height [um [[$ram getMaster] getWidth]]

# outline frozen at RTL freeze
set die_width 2067.84
set die_height 4165.56
set strip_width 437.28

# column and channels
# A channel is the whole rows that fit in 40 um, which keeps the partitions
# on the row and track grid.
set channel [expr {floor(40.0 / $row_height) * $row_height}]
set west_strip [on_grid 30.0 $site_width]
set column_height [expr {4 * $port_height + 3 * $channel}]
if {$column_height > $die_height + 1e-6} {
    error [format "floorplan: the column of partitions is %.2f um tall, the frozen die %.2f um" $column_height $die_height]
}
set strip_x [expr {$west_strip + $port_width}]
if {abs($strip_x + $strip_width - $die_width) > 1e-6} {
    error [format "floorplan: west strip, partition and top strip are %.2f um wide, the frozen die %.2f um" \
        [expr {$strip_x + $strip_width}] $die_width]
}

# top strip
# The strip must hold the top's cells at the partitions' starting utilization,
# flops counted at their scan size, and the RAM with its keep-out. It is at
# least as wide as the RAM and its keep-out, a logic band of two channels on
# the RAM's pin side and the east lane.
# The keep-out of four rows leaves room for the escape of the RAM's 300 pins
# and for the via stacks of its grid. The east lane, one channel wide, takes
# the sys_clk entry and the 66 fabric output flops, which need a third of it.
set target_utilization 0.52
set ram_keepout [expr {4 * $row_height}]
set lane $channel
set cell_area [standard_cell_area]
set ram_area [expr {($ram_width + 2 * $ram_keepout) * ($ram_height + 2 * $ram_keepout)}]
set strip_by_area [expr {($cell_area / $target_utilization + $ram_area) / $die_height}]
set strip_least [expr {2 * $channel + 2 * $ram_keepout + $ram_width + $lane}]
set utilization [expr {$cell_area / ($strip_width * $die_height - $ram_area)}]
puts [format "floorplan: die %.2f x %.2f um, top strip %.2f um (%.0f um2 of cells, utilization %.1f %%)" \
    $die_width $die_height $strip_width $cell_area [expr {100 * $utilization}]]
if {max($strip_by_area, $strip_least) > $strip_width + 1e-6} {
    error [format "floorplan: the top strip needs %.2f um at %g %% utilization, more than the frozen %.2f um" \
        [expr {max($strip_by_area, $strip_least)}] [expr {100 * $target_utilization}] $strip_width]
}

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1
make_tracks TopMetal2

# partitions, port 0 at the north
foreach instance $partitions {
    set port [port_number $instance]
    set y [expr {$die_height - ($port + 1) * $port_height - $port * $channel}]
    place_macro -macro_name [$instance getName] -location [list $west_strip $y] -orientation R0 -exact
    $instance setPlacementStatus FIRM
}

# state RAM near mid-height, pins to the west
set ram_x [on_grid [expr {$die_width - $lane - $ram_keepout - $ram_width}] $site_width]
set ram_y [on_grid [expr {($die_height - $ram_height) / 2}] $row_height]
place_macro -macro_name [$ram getName] -location [list $ram_x $ram_y] -orientation R270 -exact
$ram setPlacementStatus FIRM
if {[pin_side $ram A_CLK] ne "west"} {
    error "floorplan: the state RAM's pins face [pin_side $ram A_CLK], not west"
}

# rows and keep-outs
# The rows next to a macro's north and south edges are removed to keep Metal1
# rails off its edge. Beside its east and west edges the rows stop a site
# short, to keep rails and cell pins off its obstruction.
cut_rows -halo_width_x $site_width -halo_width_y 0.5
set keepout [list [expr {$ram_x - $ram_keepout}] [expr {$ram_y - $ram_keepout}] \
    [expr {$ram_x + $ram_width + $ram_keepout}] [expr {$ram_y + $ram_height + $ram_keepout}]]
odb::dbBlockage_create $block {*}[lmap value $keepout { dbu $value }]

# The channels are closed to the top's cells, and the west strip to global
# placement. Placement had spread read-side registers and their buffers into
# both, up to 1,600 um from the partition pins that they serve.
for {set port 1} {$port < 4} {incr port} {
    set top [expr {$die_height - $port * ($port_height + $channel) + $channel}]
    set channel_box [list $west_strip [expr {$top - $channel}] $strip_x $top]
    odb::dbBlockage_create $block {*}[lmap value $channel_box { dbu $value }]
}
odb::dbBlockage_create $block 0 0 [dbu $west_strip] [dbu $die_height]

source [file dirname [info script]]/scan_replace.tcl
source [file dirname [info script]]/clock_gates.tcl
source [file dirname [info script]]/grid.tcl
source [file dirname [info script]]/pins.tcl

# floorplan checks
check_macros_legal
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $build/floorplan.odb
write_def $build/floorplan.def
