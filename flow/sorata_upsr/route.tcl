source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/query.tcl
source [file dirname [info script]]/figures.tcl
read_corners {slow fast}

set ::clock_tree_built 1
read_db $build/grt.odb
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1
set block [ord::get_db_block]

detailed_route -output_drc $build/route_drc.rpt -verbose 1

# clock trim and repair on the extracted wires
# The trunks were balanced on placement estimates, which the routed wires
# miss by up to 0.3 ns. A late branch loses the last buffers ahead of its
# head, or a delay cell once no buffer is left, and an early one gains cells,
# until its registers' mean lies within half a buffer of the target. The same
# rounds repair setup and hold on the extraction as sign-off reads it, where
# long wires lose up to 0.35 ns against the nominal capacitance.
source $build/clock_branches.tcl
set delay_cell sg13g2_dlygate4sd3_1
set step_buffer sg13g2_buf_1
set delay_step [dict get $pad_steps $delay_cell]
set targets {sys_clk 5.1 rx_clk0 4.6 rx_clk1 4.6 rx_clk2 4.6 rx_clk3 4.6 hclk 2.7}

proc pads_of {prefix master} {
    set found {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {[string match ${prefix}_pad* [$instance getName]] && [[$instance getMaster] getName] eq $master} {
            lappend found [list [$instance getName] $instance]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc signal_nets {instance} {
    set nets {}
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# A cell is taken out of its chain in the database, its loads back on the
# net that fed it, since the layout tool's buffer removal refuses delay cells
# and cells that drive a marked head.
proc take_out {instance} {
    set feed [[$instance findITerm A] getNet]
    set fed [[$instance findITerm X] getNet]
    foreach iterm [$fed getITerms] {
        if {[$iterm getInst] ne $instance} {
            $iterm disconnect
            $iterm connect $feed
        }
    }
    odb::dbInst_destroy $instance
    odb::dbNet_destroy $fed
}

# worst slack of a side at a corner, over all path groups
proc worst_slack_at {side corner} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    tcl::mathfunc::min {*}[lmap path $paths { sta::time_sta_ui [$path slack] }]
}

# A buffer's step differs from branch to branch, and each branch learns it
# from a round that changed only its buffers. A branch stays once its error
# is under 0.6 of a step and under 0.05 ns, half of a region's 0.1 ns
# tolerance: the other half covers the partition views, which read the
# clock 0.011 to 0.028 ns later than flat timing (make view-latency), and
# the difference between this extraction and sign-off's. A learned step
# of 0.116 ns had let rx_clk1's partition branch stay 0.061 ns early, and
# the clock table then read the region 0.102 ns early on this extraction.
# A branch whose error changed sign and grew by a change of one cell swings
# between two states: that cell's change is undone and the branch stays.
set trim_window 0.05
set settled {}
# Sign-off's extraction read a long reset wire 0.09 ns slower than this
# one, so setup keeps 0.1 ns in hand.
set setup_margin 0.1
set hold_margin 0.05
set branch_steps {}
set last_changes {}
for {set round 1} {$round <= 5} {incr round} {
    read_extraction $build/trim.spef
    set setup [worst_slack_at max slow]
    set hold [expr {min([worst_slack_at min slow], [worst_slack_at min fast])}]
    puts [format "trim: round %d setup slack %.3f ns, hold slack %.3f ns" $round $setup $hold]
    set repair [expr {$setup < $setup_margin || $hold < $hold_margin}]
    set changes {}
    dict for {clock branches} $clock_branches {
        dict for {name branch} $branches {
            lassign $branch head sinks
            set prefix ${clock}_$name
            set error [expr {[branch_mean $clock [lmap sink $sinks { sta::find_pin $sink }]] - [dict get $targets $clock]}]
            if {[dict exists $settled $prefix]} continue
            set undo {}
            if {[dict exists $last_changes $prefix]} {
                lassign [dict get $last_changes $prefix] before buffer_change delay_change
                if {$buffer_change != 0 && $delay_change == 0 && ($error - $before) / $buffer_change > 0.03} {
                    dict set branch_steps $prefix [expr {($error - $before) / $buffer_change}]
                }
                dict unset last_changes $prefix
                if {abs($buffer_change) + abs($delay_change) == 1 && $error * $before < 0
                    && abs($error) > abs($before) && abs($error) > $trim_window} {
                    set undo [list $buffer_change $delay_change]
                }
            }
            set buffer_step [dict get $pad_steps $step_buffer]
            if {[dict exists $branch_steps $prefix]} {
                set buffer_step [dict get $branch_steps $prefix]
            }
            if {![llength $undo] && abs($error) <= min(0.6 * $buffer_step, $trim_window)} continue

            set delays [pads_of $prefix $delay_cell]
            set buffers [pads_of $prefix $step_buffer]
            set added {}
            set removed {}
            set buffer_change 0
            set delay_change 0
            if {[llength $undo]} {
                # the last change reversed: cells taken out come back, cells added go
                lassign $undo last_buffers last_delays
                dict set settled $prefix 1
                if {$last_buffers < 0} {
                    lappend added {*}[lrepeat [expr {-$last_buffers}] $step_buffer]
                } elseif {$last_buffers > 0} {
                    lappend removed {*}[lrange $buffers end-[expr {$last_buffers - 1}] end]
                }
                if {$last_delays < 0} {
                    set added [linsert $added 0 $delay_cell]
                } elseif {$last_delays > 0} {
                    lappend removed {*}[lrange $delays end-[expr {$last_delays - 1}] end]
                }
                set buffer_change [expr {-$last_buffers}]
                set delay_change [expr {-$last_delays}]
            } elseif {$error < 0} {
                set need [expr {-$error}]
                while {$need >= $delay_step + 0.1} {
                    lappend added $delay_cell
                    incr delay_change
                    set need [expr {$need - $delay_step}]
                }
                for {set i 0} {$i < round($need / $buffer_step)} {incr i} {
                    lappend added $step_buffer
                    incr buffer_change
                }
            } else {
                set count [expr {round($error / $buffer_step)}]
                set removed [lrange $buffers end-[expr {$count - 1}] end]
                set buffer_change [expr {-[llength $removed]}]
                if {[llength $removed] < $count && [llength $delays]} {
                    lappend removed [lindex $delays end]
                    set delay_change -1
                }
            }
            if {![llength $added] && ![llength $removed]} continue
            dict set last_changes $prefix [list $error $buffer_change $delay_change]
            lappend changes [list $prefix $head $added $removed]
            puts [format "trim: round %d %-16s %+.3f ns, step %.3f, %d cells added, %d taken out" $round $prefix \
                $error $buffer_step [llength $added] [llength $removed]]
        }
    }
    if {![llength $changes] && !$repair} break

    set places {}
    foreach instance [$block getInsts] {
        dict set places $instance [list [$instance getLocation] [[$instance getMaster] getName]]
    }
    global_route -start_incremental
    set touched {}
    foreach change $changes {
        lassign $change prefix head added removed
        set head [$block findInst $head]
        set chain [concat [list $head] [pads_of $prefix $delay_cell] [pads_of $prefix $step_buffer]]
        unset_dont_touch [lmap instance $chain { $instance getName }]
        foreach instance $removed {
            take_out $instance
        }
        lassign [$head getLocation] x y
        set count 0
        foreach cell $added {
            insert_buffer -buffer_cell $cell -load_pins [get_pins [$head getName]/A] \
                -location [list [um $x] [um $y]] -buffer_name ${prefix}_pad_trim${round}_[incr count]_ \
                -net_name ${prefix}_pad_trim${round}_${count}_
        }
        set chain [concat [list $head] [pads_of $prefix $delay_cell] [pads_of $prefix $step_buffer]]
        set_dont_touch [lmap instance $chain { $instance getName }]
        lappend touched {*}$chain
    }
    # The clock trees stay as they are, which the repair's last steps would
    # change.
    if {$repair} {
        repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
        repair_timing -hold -hold_margin $hold_margin
    }
    detailed_placement
    foreach instance [$block getInsts] {
        if {![dict exists $places $instance]
            || [dict get $places $instance] ne [list [$instance getLocation] [[$instance getMaster] getName]]} {
            lappend touched $instance
        }
    }
    foreach net [lsort -unique [concat {*}[lmap instance $touched { signal_nets $instance }]]] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/route_drc.rpt -verbose 1
}

# Plain fill goes in once the wires are done. Decap cells would break a
# Metal1 rule of the kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $build/route.odb
