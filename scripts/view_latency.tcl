source [file join [file dirname [info script]] .. flow sorata_upsr figures.tcl]

proc environment {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Each partition's clock registers at the slow corner, read two ways: the top
# with the partition's Liberty view, where the earliest and latest register
# are the arrival at the partition pin plus the view's latency at the slew
# there, and flat with both levels' stitched parasitics. Both read the
# sign-off runs' layouts and parasitics.
set reading [environment LATENCY_READING views]
set port_run [environment PORT_RUN build/signoff/upsr_port]
set top_run [environment TOP_RUN build/signoff/sorata_upsr]
set port_lib [environment PORT_LIB build/upsr_port/upsr_port_slow.lib]
set flat_log [environment LATENCY_FLAT ""]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# The top balances its trunks on the views, and the clock table allows a
# region's mean 0.1 ns from its target. A view may use up to 0.03 ns of that.
set tolerance 0.03

if {$reading ni {views flat}} {
    error "LATENCY_READING is $reading, not views or flat"
}
if {$reading eq "views"} {
    set inputs [list $port_lib $top_run/layout/final.v $top_run/parasitics/slow_1p08V_125C.spef]
    if {$flat_log ne ""} {
        lappend inputs $flat_log
    }
} else {
    set spef [environment FLAT_SPEF_DIR build/checks_sta/stitched]/slow_1p08V_125C.spef
    set inputs [list $port_run/layout/final.v $top_run/layout/final.v $spef]
}
foreach input $inputs {
    if {![file exists $input]} {
        error "view latency: no $input"
    }
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
if {$reading eq "views"} {
    read_liberty $port_lib
    read_verilog $top_run/layout/final.v
    set spef $top_run/parasitics/slow_1p08V_125C.spef
} else {
    read_verilog $port_run/layout/final.v
    read_verilog $top_run/layout/final.v
}
link_design sorata_upsr
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/sorata_upsr.func.sdc
read_spef $spef
set_propagated_clock [all_clocks]

proc midpoint {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# flat figures to compare with, by partition and pin
set flat {}
if {$flat_log ne ""} {
    set file [open $flat_log]
    while {[gets $file line] >= 0} {
        if {[regexp {^flat\s+(u_port[0-3])\s+(\w+)\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+$} $line -> port pin first last]} {
            dict set flat $port,$pin [list $first $last]
        }
    }
    close $file
    if {[dict size $flat] != 8} {
        error "view latency: $flat_log holds [dict size $flat] flat rows, not 8"
    }
}

set failed 0
puts [format "%-8s %-8s %-7s %8s %8s %8s %8s %8s" reading port clock pin slew first last mean]
foreach port {0 1 2 3} {
    foreach {pin clock} [list sys_clk sys_clk rx_clk rx_clk$port] {
        if {$reading eq "views"} {
            set sta_pin [get_pins u_port$port/$pin]
            set arrival [midpoint $sta_pin]
            set slew [get_property $sta_pin slew_max_rise]
            lassign [view_latency $port_lib $pin $slew] early late
            set first [expr {$arrival + $early}]
            set last [expr {$arrival + $late}]
            puts [format "%-8s u_port%d %-7s %8.4f %8.4f %8.4f %8.4f %8s" $reading $port $pin $arrival $slew \
                $first $last -]
            if {[dict size $flat]} {
                lassign [dict get $flat u_port$port,$pin] flat_first flat_last
                set first_offset [expr {$first - $flat_first}]
                set last_offset [expr {$last - $flat_last}]
                set verdict [expr {abs($first_offset) <= $tolerance && abs($last_offset) <= $tolerance ? "PASS" : "FAIL"}]
                if {$verdict eq "FAIL"} {
                    set failed 1
                }
                puts [format "%-8s u_port%d %-7s view less flat: first %+.4f last %+.4f, limit %.2f ns" $verdict $port \
                    $pin $first_offset $last_offset $tolerance]
            }
            continue
        }
        set times {}
        foreach sink [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {![string match u_port$port/* [get_full_name $sink]]} continue
            if {[lsearch [lmap reaching [get_property $sink clocks] {get_name $reaching}] $clock] < 0} continue
            lappend times [midpoint $sink]
        }
        if {![llength $times]} {
            error "view latency: $clock reaches no register in u_port$port"
        }
        puts [format "%-8s u_port%d %-7s %8s %8s %8.4f %8.4f %8.4f" $reading $port $pin - - \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
    }
}

if {$failed} {
    puts "view latency: FAIL"
    exit 1
}
exit 0
