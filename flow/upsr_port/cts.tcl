source flow/upsr_port/settings.tcl
source flow/common/stage.tcl
source flow/upsr_port/figures.tcl
set_thread_count $threads
load_stage $build_dir/placed.odb {slow fast}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Leaves drive eight sinks at most, since the cells' Liberty limits every pin to a fanout of 8.
# The tree is built of buffers alone, since one of inverter pairs took nearly twice the cells.
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# port budgets from the built tree
set ::clock_tree_built 1
read_checked_sdc $sdc_file
estimate_parasitics -placement

# The tree builder gives the RAMs a branch of their own that reaches them about 0.25 ns ahead of the
# registers. Buffers go in front of each RAM clock pin, one at a time and four at most, until the
# pin is within 0.06 ns of the registers' mean at the slow corner, two thirds of a buffer's delay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ram_master} {
        lappend ram_clock_pins [$inst getName]/A_CLK rx_clk [$inst getName]/B_CLK sys_clk
    }
}
set targets [dict create]
foreach clock {rx_clk sys_clk} {
    dict set targets $clock [mean [dict get [clock_sinks $clock slow] registers]]
}
set delays {}
foreach {pin clock} $ram_clock_pins {
    set target [dict get $targets $clock]
    for {set count 0} {$count < 4} {incr count} {
        if {$target - [clock_arrival [get_pins $pin] $clock slow] < 0.06} break
        lassign [[$block findITerm $pin] getAvgXY] found x y
        set name ram_clock_delay_[llength $delays]
        lappend delays [insert_buffer -buffer_cell $ram_clock_buffer -load_pins [get_pins $pin] \
            -buffer_name $name -net_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
        estimate_parasitics -placement
    }
    puts [format "ram clock: %s at %.3f ns against %.3f ns" $pin [clock_arrival [get_pins $pin] $clock slow] $target]
}
set_dont_touch $delays
detailed_placement

# repair at both corners
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

write_figures $build_dir/cts.rpt "design $design, clock trees built, placement estimates" {slow fast}
save_stage $build_dir/8_cts.odb
