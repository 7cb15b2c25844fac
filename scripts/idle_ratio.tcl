set ::env(STA_MODE) func
set ::env(STA_CORNER) typ
source [file join [file dirname [info script]] flat_timing.read.tcl]

set idle_activity [environment IDLE_ACTIVITY build/checks_sta/idle.saif]
set workload_activity [environment WORKLOAD_ACTIVITY build/checks_sta/workload.saif]
set scope sorata_upsr_tb/dut
set idle_limit 15.0
set gated_limit 90.0
set annotated_limit 95.0
set failed 0

proc verdict {good} {
    if {$good} {
        return PASS
    }
    set ::failed 1
    return FAIL
}

# The top's final netlist and parasitics make the figures final. A
# synthesized top, or none, makes them estimates.
set final [expr {$flat && [lsearch $annotated sorata_upsr] >= 0 && $top_netlist eq "$top_run/layout/final.v"}]
set tag ""
if {!$final} {
    set tag " (estimate)"
}

# standard-cell and macro power in mW for one activity file
proc power_of {file} {
    read_saif -scope $::scope $file
    sta::with_output_to_variable coverage {
        report_activity_annotation
    }
    sta::with_output_to_variable report {
        report_power
    }
    set annotated 0
    set unannotated 0
    foreach line [split $coverage \n] {
        if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> kind count]} {
            if {$kind eq "unannotated"} {
                set unannotated $count
            } else {
                incr annotated $count
            }
        }
    }
    set share 0.0
    if {$annotated + $unannotated > 0} {
        set share [format %.1f [expr {100.0 * $annotated / ($annotated + $unannotated)}]]
    }
    set macro 0.0
    set total ""
    foreach line [split $report \n] {
        if {[regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
            set macro [expr {$value * 1e3}]
        }
        if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
            set total [expr {$value * 1e3}]
        }
    }
    if {$total eq ""} {
        puts $report
        error "report_power gave no total for $file"
    }
    list $share [expr {$total - $macro}] $macro $coverage
}

foreach {run file} [list idle $idle_activity workload $workload_activity] {
    if {![file exists $file]} {
        puts "FAIL $run activity: no file at $file"
        exit 1
    }
    lassign [power_of $file] share cells macros coverage
    dict set power $run $cells
    puts "[verdict [expr {$share >= $annotated_limit}]] $run activity: $share% of pins annotated from $file (at least $annotated_limit%)"
    if {$share < $annotated_limit} {
        puts $coverage
    }
    puts "NOTE $run power$tag: standard cells [format %.3f $cells] mW, RAMs [format %.3f $macros] mW, typical corner"
}

set ratio [expr {100.0 * [dict get $power idle] / [dict get $power workload]}]
puts "[verdict [expr {$ratio <= $idle_limit}]] idle ratio$tag: [format %.2f $ratio]% of the workload's standard-cell power (at most $idle_limit%)"

# flops behind the root gates
# Each flop's clock pin is followed back through the timing graph, one driver
# at a time. The first root gate on the way, if any, is the one that stops it.
# Pins already followed keep their answer.
set root_gates {}
foreach instance [get_cells -quiet {u_clk_ctrl.sys_region*u_gate.u_cell u_clk_ctrl.rx_region*u_gate.u_cell}] {
    dict set root_gates [get_full_name $instance] 0
}
set known {}
proc clock_source {pin} {
    set visited {}
    set found ""
    while {$found eq ""} {
        set name [get_full_name $pin]
        if {[dict exists $::known $name]} {
            set found [dict get $::known $name]
            break
        }
        lappend visited $name
        if {![$pin is_top_level_port] && [dict exists $::root_gates [get_full_name [$pin instance]]]} {
            set found [get_full_name [$pin instance]]
            break
        }
        set edges [[lindex [$pin vertices] 0] in_edge_iterator]
        if {![$edges has_next] || [llength $visited] > 200} {
            $edges finish
            set found "ungated from $name"
            break
        }
        set pin [[$edges next] from_pin]
        $edges finish
    }
    foreach name $visited {
        dict set ::known $name $found
    }
    return $found
}

set ungated {}
set flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match sg13g2_* [get_property [$pin instance] ref_name]]} {
        continue
    }
    incr flops
    set source [clock_source $pin]
    if {[dict exists $root_gates $source]} {
        dict incr root_gates $source
    } else {
        dict incr ungated [string range $source [string length "ungated from "] end]
    }
}
set gated [tcl::mathop::+ 0 {*}[dict values $root_gates]]
set share 0.0
if {$flops} {
    set share [expr {100.0 * $gated / $flops}]
}
set good [expr {[dict size $root_gates] == 9 && $share >= $gated_limit}]
puts "[verdict $good] gated flops: $gated of $flops behind the [dict size $root_gates] root gates, [format %.1f $share]% (at least $gated_limit%)"
dict for {gate count} $root_gates {
    puts "NOTE   $count behind $gate"
}
dict for {source count} $ungated {
    puts "NOTE   $count ungated, from $source"
}

if {!$final} {
    puts "FAIL final netlists: the top's routed netlist or parasitics are missing, so the figures above are estimates"
    set failed 1
}
exit $failed
