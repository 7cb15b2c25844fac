proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

# flops that reach the pin through at most two cells
proc enable_registers {iterm {depth 0}} {
    set driver [driver_of $iterm]
    if {$driver eq ""} {
        return {}
    }
    if {[[$driver getMaster] isSequential]} {
        return [list $driver]
    }
    if {$depth == 2} {
        error "clock gates: [[$iterm getInst] getName] is enabled through more than two cells"
    }
    set found {}
    foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
            lappend found {*}[enable_registers $input [expr {$depth + 1}]]
        }
    }
    lsort -unique $found
}

# fixed cell ending at x in the row at y
# Where the row stops short of a macro, the cell ends at the row's end.
proc place_fixed {instance right y} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= [dbu $y] && [dbu $y] < [$box yMax] && [$box xMin] < [dbu $right] && [dbu $right] <= [$box xMax] + [dbu 1.0]} {
            set site [[$row getSite] getWidth]
            set edge [expr {min([dbu $right], [$box xMax])}]
            set x [expr {($edge - [[$instance getMaster] getWidth] - [$box xMin]) / $site * $site + [$box xMin]}]
            $instance setOrient [$row getOrient]
            $instance setLocation $x [$box yMin]
            $instance setPlacementStatus FIRM
            return
        }
    }
    error "clock gates: no row at [format {%.2f %.2f} $right $y] for [$instance getName]"
}

# gates and enable registers
proc place_gate {gate right y} {
    place_fixed $gate $right $y
    set row_height [um [[$gate getMaster] getHeight]]
    set below $y
    foreach register [enable_registers [$gate findITerm GATE]] {
        set below [expr {$below - $row_height}]
        place_fixed $register $right $below
    }
}

# synchronizer stages of a port input
proc synchronizer_of {port} {
    set stages {}
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {[llength $stages] < 2} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            error "clock gates: no synchronizer stage behind $port"
        }
        lappend stages $next
        set net [[$next findITerm Q] getNet]
    }
    return $stages
}

set gates [root_gates]
set placed {}
foreach instance $partitions {
    foreach {pin right} [list rx_clk [um [[$instance getBBox] xMin]] sys_clk [expr {[um [[$instance getBBox] xMax]] + $channel}]] {
        set gate [driver_of [$instance findITerm $pin]]
        if {$gate ni $gates} {
            error "clock gates: [$instance getName]/$pin is not driven by a clock gate"
        }
        set box [[$instance findITerm $pin] getBBox]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        place_gate $gate $right $y

        # The gate also clocks the partition's reset synchronizer in the top,
        # whose output enters the partition beside the clock pin. Its stages
        # stand in the rows above the gate to keep the gate's output net short.
        set above $y
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            set register [$iterm getInst]
            if {![$iterm isInputSignal] || $register eq $instance} continue
            set above [expr {$above + [um [[$gate getMaster] getHeight]]}]
            place_fixed $register $right $above
        }

        # The port's loss-of-signal synchronizer runs on the always-on
        # sys_clk and reset and feeds the sequencer of this gate. Its stages
        # stand above the others beside the sys_clk gate, since near its pin
        # in the west strip the always-on clock and reset had to cross the
        # die to reach it.
        if {$pin eq "sys_clk"} {
            foreach register [synchronizer_of rx_los[port_number $instance]] {
                set above [expr {$above + [um [[$gate getMaster] getHeight]]}]
                place_fixed $register $right $above
            }
        }
        lappend placed $gate
    }
}

# the top region's gate at the middle of the logic band
set others [lmap gate $gates { expr {$gate in $placed ? [continue] : $gate} }]
if {[llength $others] != 1} {
    error "clock gates: expected one gate for the top region, found [llength $others]"
}
place_gate [lindex $others 0] [expr {($strip_x + $ram_x) / 2}] [expr {$die_height / 2}]
puts "clock gates: [llength $gates] placed with their enable registers"
