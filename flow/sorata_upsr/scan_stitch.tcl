# chains 8 and 9 on sys_clk, 10 on hclk, 11 to 14 on rx_clk0 to rx_clk3
set chain_clocks {sys_clk 2 hclk 1 rx_clk0 1 rx_clk1 1 rx_clk2 1 rx_clk3 1}
set first_chain 8
set band 50.0

proc is_flop {instance} {
    string match sg13g2_sdfrbp* [[$instance getMaster] getName]
}

# repeaters that placement may add
proc is_repeater {instance} {
    regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$instance getMaster] getName]
}

proc output_net {instance} {
    foreach iterm [$instance getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_of {instance pin} {
    [$instance findITerm $pin] getNet
}

# driver of a net, through repeaters
proc source_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return port
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[is_repeater $driver]} {
            return [source_of [net_of $driver A]]
        }
        return $driver
    }
    return ""
}

# flop loads of a net
proc data_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set instance [$iterm getInst]
        if {[is_repeater $instance]} {
            set loads [concat $loads [data_loads [output_net $instance]]]
        } else {
            lappend loads [list $instance [[$iterm getMTerm] getName]]
        }
    }
    return $loads
}

proc clock_of {instance} {
    set pin [sta::db_to_sta_pin [$instance findITerm CLK]]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1} {
        error "scan: [$instance getName] is clocked by [llength $clocks] clocks"
    }
    return $clocks
}

# flops by clock
set domains {}
foreach instance [$block getInsts] {
    if {[is_flop $instance]} {
        dict lappend domains [clock_of $instance] $instance
    }
}

# A synchronizer's stages stay together, first stage first, so that every
# stage but the last feeds only the next one, scan path included.
proc synchronizer_units {flops domain} {
    set next {}
    set inner {}
    foreach flop $flops {
        set from [source_of [net_of $flop D]]
        set foreign [expr {$from eq "port" || ($from ne "" && [string match sg13g2_tie* [[$from getMaster] getName]])
            || ($from ne "" && [is_flop $from] && [clock_of $from] ne $domain)}]
        if {!$foreign} continue
        set stage $flop
        set members [list $stage]
        while {[llength $members] < 3} {
            set q [net_of $stage Q]
            if {$q eq "NULL"} break
            set loads [data_loads $q]
            if {[llength $loads] != 1 || [lindex $loads 0 1] ne "D" || ![is_flop [lindex $loads 0 0]]} break
            set stage [lindex $loads 0 0]
            if {$stage in $members || [clock_of $stage] ne $domain} break
            lappend members $stage
        }
        if {[llength $members] > 1} {
            dict set next $flop $members
            foreach member [lrange $members 1 end] {
                dict set inner $member 1
            }
        }
    }
    set units {}
    foreach flop $flops {
        if {[dict exists $inner $flop]} continue
        if {[dict exists $next $flop]} {
            lappend units [dict get $next $flop]
        } else {
            lappend units [list $flop]
        }
    }
    return $units
}

# north to south in bands, alternately west to east and back
proc serpentine {units band} {
    set keyed {}
    foreach unit $units {
        set box [[lindex $unit 0] getBBox]
        set row [expr {int([um [$box yMax]] / $band)}]
        set x [um [$box xMin]]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    lmap entry [lsort -integer -decreasing -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block ${name}_net]
    }
    $bterm getNet
}

proc q_net {flop} {
    set net [net_of $flop Q]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
        [$flop findITerm Q] connect $net
    }
    return $net
}

# the constant that held a scan output low goes once nothing else reads it
proc remove_constant {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    if {$driver eq ""} return
    set source [expr {[is_repeater $driver] ? [net_of $driver A] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$source ne "NULL"} {
        remove_constant $source
    }
}

proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        set from [source_of $old]
        if {$from eq "port" || ($from ne "" && ![string match sg13g2_tie* [[$from getMaster] getName]])} {
            error "scan: $name is driven by [$from getName], not a constant"
        }
        $bterm disconnect
        remove_constant $old
    }
    $bterm connect $net
}

# A chain ends on a reset synchronizer, the one nearest its end, since a
# chain that ended on u_selector.record[24] showed the state RAM's unknown
# contents at scan_out for 2 us after reset.
proc end_known {units} {
    for {set index [expr {[llength $units] - 1}]} {$index >= 0} {incr index -1} {
        set unit [lindex $units $index]
        if {[string match *reset.second_stage* [[lindex $unit end] getName]]} {
            return [concat [lreplace $units $index $index] [list $unit]]
        }
    }
    puts "scan: no reset synchronizer to end the chain at [[lindex $units end end] getName]"
    return $units
}

# chains
set chain $first_chain
set stitched 0
dict for {clock count} $chain_clocks {
    set flops {}
    if {[dict exists $domains $clock]} {
        set flops [dict get $domains $clock]
    }
    set order [serpentine [synchronizer_units $flops $clock] $band]
    set size [expr {([llength $order] + $count - 1) / $count}]
    for {set part 0} {$part < $count} {incr part} {
        set units [end_known [lrange $order [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]]
        set members [concat {*}$units]
        set net [port_net scan_in\[$chain\]]
        foreach flop $members {
            [$flop findITerm SCD] connect $net
            set net [q_net $flop]
        }
        drive_port scan_out\[$chain\] $net
        puts "scan: chain $chain on $clock, [llength $members] flops"
        incr stitched [llength $members]
        incr chain
    }
}
set flops [llength [concat {*}[dict values $domains]]]
if {$stitched != $flops} {
    error "scan: $stitched of $flops flops stitched; a clock without a chain holds the rest"
}
