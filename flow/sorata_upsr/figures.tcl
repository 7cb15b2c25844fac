source [file join [file dirname [info script]] .. common parasitics.tcl]

# midway between early and late arrival of a clock's rising edge at a pin
proc clock_arrival {pin clock {corner slow}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "clock $clock does not reach [get_full_name $pin]"
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The partition's timing view gives the earliest and latest arrival inside it
# as tables over the slew at its clock pin.
proc view_latency {library pin slew} {
    set file [open $library]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "no pin $pin in $library"
    }
    set latency {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first $kind $text $start]
        regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
        set at [string first "lu_table_template($template)" $text]
        regexp -start $at {index_1\("([^"]+)"\)} $text -> index
        set index [split $index ,]
        set values [split $values ,]
        set found [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            set low [lindex $index [expr {$i - 1}]]
            set high [lindex $index $i]
            if {$slew <= $high} {
                set share [expr {($slew - $low) / ($high - $low)}]
                set found [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
                break
            }
        }
        lappend latency $found
    }
    return $latency
}

# earliest and latest register of a partition's clock at the slow corner: the
# arrival at its pin and the latencies that its view gives for the slew there
proc partition_arrivals {instance pin clock} {
    set sta_pin [get_pins [$instance getName]/$pin]
    set slew [get_property $sta_pin slew_max_rise]
    set arrival [clock_arrival $sta_pin $clock]
    lmap latency [view_latency $::env(PORT_LIB) $pin $slew] { expr {$arrival + $latency} }
}

# mean arrival of a branch's registers, or of a partition's from its view
proc branch_mean {clock sinks} {
    set first [lindex $sinks 0]
    if {[get_property [$first instance] ref_name] eq "upsr_port"} {
        return [mean [partition_arrivals [sta::sta_to_db_inst [$first instance]] [get_property $first name] $clock]]
    }
    mean [lmap sink $sinks { clock_arrival $sink $clock }]
}

# clock pins of the registers and RAMs of the top that a clock reaches
proc top_sinks {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {$cell eq "upsr_port" || [string match sg13g2_*lgcp* $cell]} continue
        lappend found $pin
    }
    return $found
}

# Region table at the slow corner: each partition's earliest and latest
# register from its pin and view, the top's registers and RAM by their own
# arrivals, for sys_clk, each rx_clk and hclk, then the clock's arrival at
# the root gates.
proc clock_table {channel partitions} {
    set targets {sys_clk 5.1 rx_clk 4.6 hclk 2.7}
    set line "%-22s %6s %8.3f %8.3f %8.3f %8.3f %+8.3f"
    puts $channel [format "\n%-22s %6s %8s %8s %8s %8s %8s" region sinks mean first last spread offset]
    foreach {clock kind} {sys_clk sys_clk rx_clk0 rx_clk rx_clk1 rx_clk rx_clk2 rx_clk rx_clk3 rx_clk hclk hclk} {
        set target [dict get $targets $kind]
        set all {}
        set regions {}
        foreach instance $partitions {
            set port [port_number $instance]
            if {$kind eq "sys_clk"} {
                dict set regions u_port$port [partition_arrivals $instance sys_clk sys_clk]
            } elseif {$clock eq "rx_clk$port"} {
                dict set regions u_port$port [partition_arrivals $instance rx_clk $clock]
            }
        }
        set top [lmap pin [top_sinks $clock] { clock_arrival $pin $clock }]
        if {[llength $top]} {
            dict set regions top $top
        }
        dict for {region times} $regions {
            lappend all {*}$times
            set first [tcl::mathfunc::min {*}$times]
            set last [tcl::mathfunc::max {*}$times]
            set sinks [expr {$region eq "top" ? [llength $times] : "view"}]
            puts $channel [format $line "$clock $region" $sinks [mean $times] $first $last [expr {$last - $first}] \
                [expr {[mean $times] - $target}]]
        }
        if {[dict size $regions] > 1} {
            set first [tcl::mathfunc::min {*}$all]
            set last [tcl::mathfunc::max {*}$all]
            puts $channel [format "%-22s %6s %8s %8.3f %8.3f %8.3f" "$clock all" - - $first $last [expr {$last - $first}]]
        }
    }
    puts $channel "\nroot gate                             clock   arrival"
    foreach gate [root_gates] {
        set pin [get_pins [$gate getName]/CLK]
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        puts $channel [format "%-37s %-7s %7.3f" [get_full_name $pin] $clock [clock_arrival $pin $clock]]
    }
}

# Sign-off's capacitance at each corner is read here, so that slacks and
# arrivals compare. The top's own extraction keeps the database's resistance
# per cut.
proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
    write_spef $spef
    foreach corner {slow fast} {
        set copy [file rootname $spef]_$corner.spef
        scale_spef $spef $copy [dict get $::capacitance_factors $corner]
        read_spef -corner $corner $copy
    }
}
