set ::env(STA_MODE) func
set ::env(STA_CORNER) slow
source [file join [file dirname [info script]] flat_timing.read.tcl]

set table_file [environment CLOCK_TABLE_OUT doc/clock_table.rst]
set run_name [environment SIGNOFF_RUN ""]
set targets {sys_clk 5.1 rx_clk 4.6 hclk 2.7}
set mean_window 0.1
set region_skew 0.5
set hierarchy_skew 0.7
set rx_skew 0.5

# arrival of each sink
# Taking the midpoint of the early and late arrival cancels the 5% derates.
proc sinks {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[lsearch [lmap reaching [get_property $pin clocks] {get_name $reaching}] $clock] < 0} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            continue
        }
        dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
    return $found
}

proc region_of {pin} {
    if {[regexp {^(u_port[0-3])/} $pin -> instance]} {
        return $instance
    }
    return top
}

# count, mean, least, greatest
proc spread_of {arrivals} {
    set values [dict values $arrivals]
    if {![llength $values]} {
        return {0 0.0 0.0 0.0}
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc worst_slack {side ports} {
    set worst ""
    foreach end [find_timing_paths -to $ports -path_delay $side -group_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc ns {value} {
    if {$value eq ""} {
        return "-"
    }
    format %.3f $value
}

# rows: name, sinks, mean, spread, target, verdict
set rows {}
set failed 0
proc row {name count mean spread target verdict} {
    lappend ::rows [list $name $count $mean $spread $target $verdict]
    if {$verdict ne "PASS"} {
        set ::failed 1
    }
}

proc judge {mean target spread limit} {
    if {abs($mean - $target) <= $::mean_window + 1e-9 && $spread <= $limit + 1e-9} {
        return PASS
    }
    return FAIL
}

if {$flat} {
    # sys_clk regions
    set sys_target [dict get $targets sys_clk]
    set all_sys [sinks sys_clk]
    set regions {}
    dict for {pin time} $all_sys {
        dict set regions [region_of $pin] $pin $time
    }
    foreach region [concat $partitions top] {
        set arrivals {}
        if {[dict exists $regions $region]} {
            set arrivals [dict get $regions $region]
        }
        lassign [spread_of $arrivals] count mean least greatest
        set spread [expr {$greatest - $least}]
        set verdict [judge $mean $sys_target $spread $region_skew]
        if {!$count} {
            set verdict FAIL
        }
        dict set region_means $region $mean
        row "sys_clk $region" $count [ns $mean] [ns $spread] "$sys_target +- $mean_window, spread $region_skew" $verdict
    }
    lassign [spread_of $all_sys] count mean least greatest
    set spread [expr {$greatest - $least}]
    row "sys_clk across the hierarchy" $count [ns $mean] [ns $spread] "spread $hierarchy_skew" \
        [expr {$count && $spread <= $hierarchy_skew + 1e-9 ? "PASS" : "FAIL"}]

    # top region beside the fabric port
    set fabric [get_ports {fab_data[*] fab_valid fab_sof}]
    set setup [worst_slack max $fabric]
    set hold [worst_slack min $fabric]
    set offset [expr {[dict get $region_means top] - $sys_target}]
    set verdict FAIL
    if {$setup ne "" && $hold ne "" && $setup >= 0 && $hold >= 0} {
        set verdict PASS
    }
    row "top offset from $sys_target, fabric setup [ns $setup] and hold [ns $hold] slack" "-" [ns $offset] "-" \
        "slack not negative" $verdict

    # rx_clk0 to rx_clk3
    set rx_target [dict get $targets rx_clk]
    foreach port {0 1 2 3} {
        lassign [spread_of [sinks rx_clk$port]] count mean least greatest
        set spread [expr {$greatest - $least}]
        set verdict [judge $mean $rx_target $spread $rx_skew]
        if {!$count} {
            set verdict FAIL
        }
        row "rx_clk$port" $count [ns $mean] [ns $spread] "$rx_target +- $mean_window, spread $rx_skew" $verdict
    }

    # hclk has no skew target
    set hclk_target [dict get $targets hclk]
    lassign [spread_of [sinks hclk]] count mean least greatest
    set spread [expr {$greatest - $least}]
    set verdict [judge $mean $hclk_target 0.0 0.0]
    if {!$count} {
        set verdict FAIL
    }
    row "hclk" $count [ns $mean] [ns $spread] "$hclk_target +- $mean_window" $verdict

    # trunk arrival at the root gates
    set gates {}
    foreach pin [get_pins -quiet {u_clk_ctrl.sys_region*u_gate.u_cell/CLK u_clk_ctrl.rx_region*u_gate.u_cell/CLK}] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        lappend gates [list [get_full_name $pin] [ns [expr {($early + $late) / 2.0}]]]
    }
} else {
    # partition alone, from its clock pins
    foreach clock {sys_clk rx_clk} {
        lassign [spread_of [sinks $clock]] count mean least greatest
        set spread [expr {$greatest - $least}]
        row "$clock in upsr_port alone" $count [ns $mean] [ns $spread] "spread $region_skew" \
            [expr {$count && $spread <= $region_skew + 1e-9 ? "PASS" : "FAIL"}]
    }
    foreach name {"sys_clk insertion of the five regions" "sys_clk across the hierarchy" \
                      "rx_clk0 to rx_clk3 insertion" "hclk insertion"} {
        row $name "-" "-" "-" "needs the routed top" FAIL
    }
    set gates {}
}

# printed table
set heading [list region sinks "mean ns" "spread ns" target verdict]
puts [format "%-8s %-64s %6s %9s %9s  %s" verdict region sinks "mean ns" "spread ns" target]
foreach entry $rows {
    lassign $entry name count mean spread target verdict
    puts [format "%-8s %-64s %6s %9s %9s  %s" $verdict $name $count $mean $spread $target]
}
foreach gate $gates {
    puts [format "%-8s %-64s %6s %9s" gate [lindex $gate 0] 1 [lindex $gate 1]]
}

# table for the documents
set levels "both levels together"
if {!$flat} {
    set levels "the partition alone, because the top is not routed yet"
}
# run name and commit, read before the table is opened, since the open empties a tracked file
set run_name [environment SIGNOFF_RUN "an own run"]
if {[catch {exec git describe --always --dirty} commit]} {
    set commit "an unknown commit"
}

set out [open $table_file w]
puts $out ".. Generated by scripts/clock_table.tcl from the sign-off layouts; edit the script, not this file."
puts $out ""
puts $out "Clock insertion and skew"
puts $out "========================"
puts $out ""
puts $out "Run $run_name (commit $commit) measured this table at the slow corner (1.08 V, 125 C) on"
puts $out "$levels, using each level's extracted parasitics and the propagated"
puts $out "clock trees of the functional mode. A sink is the clock pin of a register or RAM, and its"
puts $out "arrival is the midpoint of its early and late arrival under the 5% derates."
puts $out "A region's mean must lie within $mean_window ns of its clock's target, and its"
puts $out "spread is the latest arrival less the earliest. The partition's layout is"
if {$flat} {
    puts $out "read from ``$port_run`` and the top's from ``$top_run``."
} else {
    puts $out "read from ``$port_run``."
}
if {$run_name ne ""} {
    puts $out "The figures come from run ``$run_name``."
} else {
    puts $out "The run that gave these figures was not named."
}
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
foreach entry [concat [list $heading] $rows] {
    set marker "*"
    foreach cell $entry {
        if {$cell eq "-"} {
            set cell ""
        }
        puts $out [string trimright "   $marker - $cell"]
        set marker " "
    }
}
if {[llength $gates]} {
    puts $out ""
    puts $out "The trunk reaches the root gates at these times."
    puts $out ""
    puts $out ".. list-table::"
    puts $out "   :header-rows: 1"
    puts $out ""
    puts $out "   * - gate clock pin"
    puts $out "     - arrival ns"
    foreach gate $gates {
        puts $out "   * - ``[lindex $gate 0]``"
        puts $out "     - [lindex $gate 1]"
    }
}
close $out

if {$failed} {
    puts "clock table: FAIL, written to $table_file"
    exit 1
}
puts "clock table: PASS, written to $table_file"
exit 0
