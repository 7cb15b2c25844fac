source [file join [file dirname [info script]] flat_timing.read.tcl]

set label "$mode $corner"
set failed 0

proc verdict {good} {
    if {$good} {
        return PASS
    }
    set ::failed 1
    return FAIL
}

proc ns {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

# missing top netlist
if {!$flat} {
    puts "FAIL $label flat timing: no top-level netlist at $top_netlist, so the partition is timed alone"
    set failed 1
}

# parasitics
set levels [expr {$flat ? 2 : 1}]
puts "[verdict [expr {[llength $annotated] == $levels}]] $label parasitics: [join $annotated { and }] read"
sta::with_output_to_variable annotation {
    report_parasitic_annotation
}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
puts "NOTE $label $unannotated drivers without parasitics (ports and tie cells among them)"

# WNS and TNS by path group
# Groups follow OpenSTA, by capturing clock, with asynchronous for recovery and
# removal and path delay for the set_max_delay bounds.
proc group_of {end} {
    if {[$end is_path_delay]} {
        return "path delay"
    }
    if {[$end check_role] in {recovery removal}} {
        return asynchronous
    }
    if {[$end is_gated_clock]} {
        return "gated clock"
    }
    set clock [$end target_clk]
    if {$clock eq "NULL"} {
        return unclocked
    }
    get_name $clock
}

foreach {side check} {max setup min hold} {
    set worst {}
    set worst_end {}
    set total {}
    set count {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} {
            continue
        }
        set group [group_of $end]
        set slack [$end slack]
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
            dict set worst $group $slack
            dict set worst_end $group [get_full_name [[$end path] pin]]
        }
        dict incr count $group
        if {$slack < 0} {
            if {![dict exists $total $group]} {
                dict set total $group 0.0
            }
            dict set total $group [expr {[dict get $total $group] + $slack}]
        }
    }
    foreach group [lsort [dict keys $worst]] {
        set wns [dict get $worst $group]
        set tns 0.0
        if {[dict exists $total $group]} {
            set tns [dict get $total $group]
        }
        puts "[verdict [expr {$wns >= 0}]] $label $check $group: WNS [ns $wns] ns, TNS [ns $tns] ns over [dict get $count $group] endpoints, worst at [dict get $worst_end $group]"
    }
}

if {!$flat} {
    exit 1
}

# across the boundary
# The start named is the first pin past the clock network.
proc endpoint_words {end} {
    set pins [lreverse [[$end path] pins]]
    set start [lindex $pins 0]
    foreach pin $pins {
        if {![sta::is_clock $pin]} {
            set start $pin
            break
        }
    }
    return "[get_full_name $start] to [get_full_name [lindex $pins end]]"
}

# partition data pins
# Clocks, resets, scan and the line inputs are left out.
proc data_pins {direction} {
    set found {}
    foreach pin [get_pins -of_objects [get_cells $::partitions] -filter "direction == $direction"] {
        set port [regsub {^.*/} [get_full_name $pin] {}]
        if {![regexp {^(sys_clk|rx_clk|sys_rst_n|rx_rst_n|scan_|test_mode|rx_data|rx_fs)} $port]} {
            lappend found $pin
        }
    }
    return $found
}

set boundary_outputs [data_pins output]
set boundary_inputs [data_pins input]
foreach {direction pins} [list "partition to top" $boundary_outputs "top to partition" $boundary_inputs] {
    foreach {side check} {max setup min hold} {
        set worst ""
        foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [$end slack] < [$worst slack]} {
                set worst $end
            }
        }
        if {$worst eq ""} {
            puts "FAIL $label $check $direction: no constrained path found"
            set failed 1
            continue
        }
        set slack [$worst slack]
        puts "[verdict [expr {$slack >= 0}]] $label $check $direction: worst slack [ns $slack] ns, [endpoint_words $worst]"
    }
}

# hold cells on the boundary nets
# Each boundary pin is followed back to its launching register and forward to
# its capturing registers. A delay or hold-repair cell on the way counts once,
# at its level.
proc hold_cell {instance} {
    set name [get_full_name $instance]
    set master [get_property $instance ref_name]
    expr {[regexp {(^|/)hold[0-9]+$} $name] || [string match sg13g2_dlygate* $master]}
}

if {$mode eq "func" && $corner eq "slow"} {
    set found {}
    foreach pin [concat $boundary_inputs $boundary_outputs] {
        set cone [concat [get_fanin -to $pin -flat -only_cells] [get_fanout -from $pin -flat -only_cells]]
        foreach instance $cone {
            if {$instance eq "" || ![hold_cell $instance]} {
                continue
            }
            dict set found [get_full_name $instance] 1
        }
    }
    set inside 0
    set outside 0
    foreach name [dict keys $found] {
        if {[regexp {^u_port[0-3]/} $name]} {
            incr inside
        } else {
            incr outside
        }
    }
    puts "NOTE $label hold cells on boundary nets: [expr {$inside + $outside}], $inside inside the four partitions and $outside at the top"
}

if {$failed} {
    exit 1
}
exit 0
