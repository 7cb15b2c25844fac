set trunk_buffer sg13g2_buf_8
set tap_buffer sg13g2_buf_4
set step_buffer sg13g2_buf_1
set delay_cell sg13g2_dlygate4sd3_1
set tree_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set repeater_spacing 300.0
set targets {sys_clk 5.1 rx_clk0 4.6 rx_clk1 4.6 rx_clk2 4.6 rx_clk3 4.6 hclk 2.7}
set trunk_cells {}
set block [ord::get_db_block]
set die_width [um [[$block getDieArea] xMax]]
set partitions [partition_instances]
set gates [root_gates]

proc pin {instance name} {
    get_pins "[get_full_name $instance]/$name"
}

proc iterm_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [um $x] [um $y]
}

proc port_location {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    [[ord::get_db_block] findBTerm $name] getNet
}

proc output_net {pin} {
    [[sta::sta_to_db_inst [$pin instance]] findITerm X] getNet
}

# the root gate that drives a partition's clock pin
proc gate_of {instance pin} {
    set net [[$instance findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getInst] in $::gates} {
            return [$iterm getInst]
        }
    }
    error "trunk: [$instance getName]/$pin is not driven by a root gate"
}

# clock pins of the registers and RAMs on a net, as timing pins
proc register_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master getName] in {upsr_port sg13g2_slgcp_1}} continue
        if {[$master isSequential] || [$master isBlock]} {
            lappend found [iterm_pin $iterm]
        }
    }
    return $found
}

# buffer at a point driving pins
proc drive {pins cell name point} {
    set instance [insert_buffer -buffer_cell $cell -load_pins $pins -location $point \
        -buffer_name ${name}_ -net_name ${name}_ -load_pins_on_diff_nets]
    lappend ::trunk_cells $instance
    pin $instance A
}

# repeater points along a path
proc along {corners} {
    set points {}
    lassign [lindex $corners 0] x0 y0
    foreach corner [lrange $corners 1 end] {
        lassign $corner x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set steps [expr {max(1, int(ceil($length / $::repeater_spacing)))}]
        for {set i 1} {$i <= $steps} {incr i} {
            lappend points [list [expr {$x0 + ($x1 - $x0) * $i / $steps}] [expr {$y0 + ($y1 - $y0) * $i / $steps}]]
        }
        lassign $corner x0 y0
    }
    lrange $points 0 end-1
}

# repeater chain back from the loads
proc repeat_back {pins name corners} {
    set count 0
    foreach point [along $corners] {
        set pins [drive $pins $::trunk_buffer ${name}_[incr count] $point]
    }
    return $pins
}

# Cells go in ahead of a pin, beside it, until the clock reaches a probe
# further on at the aim: each cell of the list while a whole one and a
# reserve fit, the last one while half of one does. The probe lies behind
# the next buffer, whose delay grows with the slower edge of a delay cell.
# Each cell is legalized before it is measured, since the spread of a stack
# of cells adds about 0.05 ns. A cell's step is taken from the last one.
set steps [dict create $delay_cell 0.6 $step_buffer 0.09]
proc pad {input clock probe aim name cells} {
    set point [location [sta::sta_to_db_pin $input]]
    set count 0
    estimate_parasitics -placement
    set before [clock_arrival $probe $clock]
    foreach cell $cells {
        while {1} {
            set step [dict get $::steps $cell]
            set fits [expr {$cell eq [lindex $cells end] ? $step / 2 : $step + 0.1}]
            if {$aim - $before < $fits} break
            drive $input $cell ${name}_pad[incr count] $point
            detailed_placement
            estimate_parasitics -placement
            set after [clock_arrival $probe $clock]
            dict set ::steps $cell [expr {$after - $before}]
            set before $after
        }
    }
    puts [format "trunk: %-16s %2d cells, probe %.3f, aim %.3f" $name $count $before $aim]
    return $count
}

# branches by clock: name, head pin, sinks
set branches {}
set splits {}
set tree_nets {}

# sys_clk trunk
# The stem runs from the pin into the east lane and splits there. Bars run
# north and south in the lane to the channels between ports 0 and 1 and
# between ports 2 and 3, cross the strip westward to the column of the
# partitions' gates and split again to the gates. The top region's gate and
# the always-on registers take short branches from the split.
set channel [expr {[um [[[lindex $partitions 0] getBBox] yMin]] - [um [[[lindex $partitions 1] getBBox] yMax]]}]
set lane_x [expr {$die_width - $channel / 2}]
set middle_y [lindex [port_location sys_clk] 1]
set bars {}
foreach {upper lower} {0 1 2 3} {
    set cross_y [expr {([um [[[lindex $partitions $upper] getBBox] yMin]] + [um [[[lindex $partitions $lower] getBBox] yMax]]) / 2}]
    set ends {}
    foreach port [list $upper $lower] {
        set instance [lindex $partitions $port]
        set clock_pin [[gate_of $instance sys_clk] findITerm CLK]
        set at [location $clock_pin]
        set column_x [lindex $at 0]
        set head [drive [iterm_pin $clock_pin] $tap_buffer sys_clk_port$port $at]
        dict set branches sys_clk u_port$port [list $head [get_pins [$instance getName]/sys_clk]]
        lappend ends [repeat_back $head sys_clk_port$port [list $at [list $column_x $cross_y]]]
    }
    set cross [drive $ends $trunk_buffer sys_clk_bar$upper$lower [list $column_x $cross_y]]
    lappend bars [repeat_back $cross sys_clk_bar$upper$lower \
        [list [list $column_x $cross_y] [list $lane_x $cross_y] [list $lane_x $middle_y]]]
}

set top_gate [lindex [lmap gate $gates { expr {[[$gate findITerm CLK] getNet] eq [port_net sys_clk] ? $gate : [continue]} }] 0]
set clock_pin [$top_gate findITerm CLK]
set sinks [register_loads [[$top_gate findITerm GCLK] getNet]]
set top_head [drive [iterm_pin $clock_pin] $tap_buffer sys_clk_top [location $clock_pin]]
dict set branches sys_clk top [list $top_head $sinks]
lappend tree_nets [[$top_gate findITerm GCLK] getNet]

set sinks [register_loads [port_net sys_clk]]
set always_head [drive $sinks $tap_buffer sys_clk_always [list $lane_x $middle_y]]
dict set branches sys_clk always [list $always_head $sinks]
lappend tree_nets [output_net $always_head]
dict set splits sys_clk [drive [concat $bars [list $top_head $always_head]] $trunk_buffer sys_clk_split [list $lane_x $middle_y]]

# rx_clk trunks
# Each enters beside its partition, and its stem, its gate and its
# always-on registers stay in the west strip.
foreach instance $partitions {
    set clock rx_clk[port_number $instance]
    set clock_pin [[gate_of $instance rx_clk] findITerm CLK]
    set at [location $clock_pin]
    set head [drive [iterm_pin $clock_pin] $tap_buffer ${clock}_port $at]
    dict set branches $clock u_port[port_number $instance] [list $head [get_pins [$instance getName]/rx_clk]]
    set sinks [register_loads [port_net $clock]]
    set always_head [drive $sinks $tap_buffer ${clock}_always $at]
    dict set branches $clock always [list $always_head $sinks]
    lappend tree_nets [output_net $always_head]
    dict set splits $clock [drive [list $head $always_head] $trunk_buffer ${clock}_split [list [lindex $at 0] [lindex [port_location $clock] 1]]]
}

# The gates of the partitions also clock the two stages of the partition's
# reset synchronizer in the top. A buffer drives them, so that cells ahead
# of it can bring them to the partition's registers.
foreach instance $partitions {
    foreach {pin clock} [list sys_clk sys_clk rx_clk rx_clk[port_number $instance]] {
        set gate [gate_of $instance $pin]
        set sinks [register_loads [[$gate findITerm GCLK] getNet]]
        set at [location [sta::sta_to_db_pin [lindex $sinks 0]]]
        set head [drive $sinks $step_buffer ${pin}_reset[port_number $instance] $at]
        dict set branches $clock reset[port_number $instance] [list $head $sinks]
    }
}

# hclk is not gated, and its tree starts at the pin
set sinks [register_loads [port_net hclk]]
set gated [lmap iterm [[port_net hclk] getITerms] { expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" ? [iterm_pin $iterm] : [continue]} }]
set head [drive [concat $sinks $gated] $tap_buffer hclk_tree [port_location hclk]]
dict set branches hclk tree [list $head [top_sinks hclk]]
lappend tree_nets [output_net $head]

# The bank's registers sit behind gates that synthesis inferred, some of
# them spread over the strip, and the tree builder buffers a gate's output
# only where it is listed.
foreach pin $gated {
    lappend tree_nets [[[sta::sta_to_db_inst [$pin instance]] findITerm GCLK] getNet]
}

# trees of the top region, the always-on registers and hclk
# Leaves drive eight sinks at most, since the cells' Liberty limits every pin
# to a fanout of 8.
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] -buf_list $tree_buffers \
    -sink_clustering_size 8 -max_skew 0.3
estimate_parasitics -placement

# The tree builder gives the state RAM a branch of its own, which reaches it
# ahead of the registers. Buffers go in front of each RAM clock pin until it
# is within half a buffer of the registers' mean.
set registers {}
set ram_pins {}
foreach sink [lindex [dict get $branches sys_clk top] 1] {
    if {[get_property [$sink instance] ref_name] eq $ram_cell} {
        lappend ram_pins $sink
    } else {
        lappend registers $sink
    }
}
set register_mean [branch_mean sys_clk $registers]
foreach ram_pin $ram_pins {
    pad $ram_pin sys_clk $ram_pin $register_mean ram_[get_property $ram_pin name] [list $step_buffer]
}

# insertion
# Each branch is measured at a probe, the partition's clock pin or one of
# its registers. The probe's aim is the clock's target less the latency of
# the branch's registers behind it. The stem of each clock takes the delay
# that all its branches need, less a reserve, and each branch the rest.
set aims {}
set probes {}
dict for {clock clock_branches} $branches {
    dict for {name branch} $clock_branches {
        set sinks [lindex $branch 1]
        set mean [branch_mean $clock $sinks]
        set probe [lindex $sinks 0]
        foreach sink $sinks {
            if {abs([clock_arrival $sink $clock] - $mean) < abs([clock_arrival $probe $clock] - $mean)} {
                set probe $sink
            }
        }
        dict set probes $clock $name $probe
        dict set aims $clock $name [expr {[dict get $targets $clock] - $mean + [clock_arrival $probe $clock]}]
    }
}
dict for {clock split} $splits {
    set least ""
    dict for {name probe} [dict get $probes $clock] {
        if {[string match reset* $name]} continue
        set short [expr {[dict get $aims $clock $name] - [clock_arrival $probe $clock]}]
        if {$least eq "" || $short < [lindex $least 0]} {
            set least [list $short $probe [dict get $aims $clock $name]]
        }
    }
    lassign $least short probe aim
    pad $split $clock $probe [expr {$aim - 0.1}] ${clock}_stem [list $delay_cell $step_buffer]
}
dict for {clock clock_branches} $branches {
    dict for {name branch} $clock_branches {
        pad [lindex $branch 0] $clock [dict get $probes $clock $name] [dict get $aims $clock $name] ${clock}_$name \
            [list $delay_cell $step_buffer]
    }
}

set_dont_touch $trunk_cells
detailed_placement
estimate_parasitics -placement
puts "trunk: [llength $trunk_cells] cells, delay steps [join [lmap {cell step} $steps { format {%s %.3f} $cell $step }] {, }]"

# Each branch's head and registers, and the cells' steps, are kept for the
# trim on the routed design.
set record [open $build/clock_branches.tcl w]
puts $record [list set pad_steps $steps]
puts $record "set clock_branches {}"
dict for {clock clock_branches} $branches {
    dict for {name branch} $clock_branches {
        lassign $branch head sinks
        puts $record [list dict set clock_branches $clock $name [list [get_full_name [$head instance]] \
            [lmap sink $sinks { get_full_name $sink }]]]
    }
}
close $record
dict for {clock clock_branches} $branches {
    dict for {name branch} $clock_branches {
        puts [format "trunk: %-8s %-8s probe %.3f aim %.3f, registers %.3f" $clock $name \
            [clock_arrival [dict get $probes $clock $name] $clock] [dict get $aims $clock $name] [branch_mean $clock [lindex $branch 1]]]
    }
}
