proc clock_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# rising-edge arrival at register and RAM pins
# Each arrival is the midpoint of early and late. Clock gates are not sinks and stay out.
proc clock_sinks {clock corner} {
    set registers {}
    set rams {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [$pin instance]
        set master [get_name [get_property $cell liberty_cell]]
        if {$master in $::clock_gate_cells} continue
        set time [clock_arrival $pin $clock $corner]
        if {$time eq ""} continue
        if {$master eq $::ram_master} {
            lappend rams $time
        } else {
            lappend registers $time
        }
    }
    return [list registers $registers rams $rams]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# register and RAM means, spread
proc clock_figures {clock corner} {
    set sinks [clock_sinks $clock $corner]
    set registers [dict get $sinks registers]
    set rams [dict get $sinks rams]
    set all [concat $registers $rams]
    set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    set ram_mean [expr {[llength $rams] ? [format %.3f [mean $rams]] : "-"}]
    format "%-8s %-5s %6d %8.3f %8.3f %8.3f %8s %8.3f" $clock $corner [llength $registers] [mean $registers] \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $ram_mean $spread
}

# WNS, TNS and failing ends of a group
proc group_figures {group delay corner} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} {
        return {- 0.0 0}
    }
    set failing [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach end $failing {
        set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
    }
    return [list [format %.3f [sta::time_sta_ui [[lindex $worst 0] slack]]] $total [llength $failing]]
}

proc write_figures {file title corners} {
    set report [open $file w]
    puts $report $title
    puts $report ""
    puts $report [format "%-12s %-5s %-5s %8s %10s %6s" group corner check wns tns ends]
    foreach corner $corners {
        foreach group {sys_clk rx_clk {path delay} asynchronous} {
            foreach delay {max min} {
                lassign [group_figures $group $delay $corner] worst total count
                puts $report [format "%-12s %-5s %-5s %8s %10.3f %6d" [string map {" " _} $group] $corner \
                    [expr {$delay eq "max" ? "setup" : "hold"}] $worst $total $count]
            }
        }
    }
    puts $report ""
    puts $report [format "%-8s %-5s %6s %8s %8s %8s %8s %8s" clock corner sinks mean first last rams spread]
    foreach corner $corners {
        foreach clock {sys_clk rx_clk} {
            puts $report [clock_figures $clock $corner]
        }
    }
    foreach check {max_slew max_capacitance max_fanout} {
        with_output_to_variable text { report_check_types -$check -violators }
        puts $report ""
        puts $report "$check violations: [regexp -all -line {\(VIOLATED\)} $text]"
    }
    close $report
}
