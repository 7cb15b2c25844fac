proc um {value} {
    ord::dbu_to_microns $value
}

proc dbu {value} {
    ord::microns_to_dbu $value
}

# smallest multiple of the step that is not below the value
proc on_grid {value step} {
    set steps [expr {round($value / $step)}]
    if {$steps * $step < $value - 1e-6} {
        incr steps
    }
    expr {$steps * $step}
}

proc instances_of {master} {
    set found {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] getName] eq $master} {
            lappend found $instance
        }
    }
    return $found
}

# the nine gates of the RTL at the clock roots, apart from those that synthesis infers
proc root_gates {} {
    set found {}
    foreach instance [instances_of sg13g2_slgcp_1] {
        if {[string match {u_clk_ctrl.*.u_gate.u_cell} [$instance getName]]} {
            lappend found $instance
        }
    }
    if {[llength $found] != 9} {
        error "expected nine root clock gates, found [llength $found]"
    }
    return $found
}

proc partition_instances {} {
    set found [lsort -command {apply {{a b} {expr {[port_number $a] - [port_number $b]}}}} [instances_of upsr_port]]
    if {[llength $found] != 4} {
        error "expected four upsr_port instances, found [llength $found]"
    }
    return $found
}

proc port_number {instance} {
    if {![regexp {u_port([0-3])$} [$instance getName] -> port]} {
        error "[$instance getName] is not one of u_port0 to u_port3"
    }
    return $port
}

# standard-cell area, each flop counted at the size of its scan twin
proc standard_cell_area {} {
    set db [ord::get_db]
    set area 0.0
    foreach instance [[ord::get_db_block] getInsts] {
        set master [$instance getMaster]
        if {[$master isBlock]} continue
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

proc scan_twin {master} {
    if {[regexp {^sg13g2_(dfrbpq?_[12])$} $master -> flop]} {
        return sg13g2_s$flop
    }
    return ""
}

# die edge nearest a pin
proc pin_side {instance pin} {
    set box [[$instance findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set outline [$instance getBBox]
    set gaps [dict create \
        west [expr {$x - [$outline xMin]}] east [expr {[$outline xMax] - $x}] \
        south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}]]
    lindex [lsort -stride 2 -index 1 -integer $gaps] 0
}

proc check_macros_legal {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lsearch -all -inline -not [lmap instance [$block getInsts] {
        expr {[[$instance getMaster] isBlock] ? $instance : ""}
    }] ""]
    set faults {}
    foreach instance $macros {
        set box [$instance getBBox]
        set name [$instance getName]
        if {![$instance isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "$name leaves the die"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $instance} continue
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macro placement: [join $faults {; }]"
    }
    puts "macros: [llength $macros] placed legally"
}

# supply pins on supply nets
proc check_supply_pins {} {
    set loose {}
    foreach instance [[ord::get_db_block] getInsts] {
        foreach iterm [$instance getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend loose "[$instance getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] supply pins are not connected, such as [lrange $loose 0 4]"
    }
    puts "supply: every supply pin is connected"
}

# checked read_sdc
# A query that finds nothing fails, and the exceptions are kept for a later
# check that each covers a path.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path}
    set ::constraint_misses {}
    set ::constraint_exceptions {}
    foreach command $queries {
        rename ::$command ::constraint_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::constraint_COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                lappend ::constraint_misses "COMMAND $args"
            }
            return $found
        }]
    }
    foreach command $exceptions {
        rename ::$command ::constraint_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            lappend ::constraint_exceptions [list COMMAND $args]
            ::constraint_COMMAND {*}$args
        }]
    }
    read_sdc $file
    foreach command [concat $queries $exceptions] {
        rename ::$command {}
        rename ::constraint_$command ::$command
    }
    if {[llength $::constraint_misses]} {
        error "constraints: [llength $::constraint_misses] queries in $file match nothing, such as [lindex $::constraint_misses 0]"
    }
}

# A one-sided false path is looked for on its other side, which stays timed,
# and a full one among the paths that it leaves unconstrained.
proc check_exceptions {} {
    set idle {}
    foreach exception $::constraint_exceptions {
        lassign $exception command words
        set side max
        set ends {}
        for {set i 0} {$i < [llength $words]} {incr i} {
            set word [lindex $words $i]
            if {$word in {-from -to -through}} {
                lappend ends $word [lindex $words [incr i]]
            } elseif {$word eq "-hold" && $command ne "set_false_path"} {
                set side min
            } elseif {$word eq "-setup" && $command eq "set_false_path"} {
                set side min
            }
        }
        if {$command eq "set_min_delay"} {
            set side min
        }
        set open {}
        if {$command eq "set_false_path" && "-hold" ni $words && "-setup" ni $words} {
            set open -unconstrained
        }
        if {![llength [find_timing_paths {*}$ends -path_delay $side {*}$open -group_path_count 1 -endpoint_path_count 1]]} {
            lappend idle "$command $words"
        }
    }
    foreach exception $idle {
        puts "covers no path: $exception"
    }
    if {[llength $idle]} {
        error "constraints: [llength $idle] exceptions cover no path"
    }
    puts "constraints: each of [llength $::constraint_exceptions] exceptions covers a path"
}

# Once the tree is built, the layout tool lists an input that drives nothing
# as an unconstrained endpoint, because its delay counts from a reference
# pin. OpenSTA does not, and such inputs are left out here.
proc check_constrained {} {
    with_output_to_variable report { check_setup -unconstrained_endpoints -no_input_delay }
    set block [ord::get_db_block]
    set faults {}
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} continue
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
            && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} continue
        lappend faults $line
    }
    if {[llength $faults]} {
        puts $report
        error "constraints: unconstrained endpoints or inputs"
    }
    puts "constraints: every endpoint and input is constrained"
}

# WNS and TNS per clock and corner
proc report_clocks {channel {corners {}}} {
    puts $channel "\nclock      corner endpoints  setup WNS  setup TNS   hold WNS   hold TNS   (ns)"
    if {![llength $corners]} {
        set corners {{}}
    }
    foreach corner $corners {
        set scene [expr {$corner eq "" ? {} : [list -scenes $corner]}]
        foreach clock [lmap clock [all_clocks] { get_name $clock }] {
            set figures {}
            foreach side {max min} {
                set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] {*}$scene \
                    -group_path_count 1000000 -endpoint_path_count 1]
                set worst ""
                set total 0.0
                foreach path $paths {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                    }
                }
                if {$worst eq ""} {
                    lappend figures none 0.000
                } else {
                    lappend figures [format %.3f $worst] [format %.3f $total]
                }
            }
            puts $channel [format "%-10s %-6s %9d %10s %10s %10s %10s" $clock [expr {$corner eq "" ? "-" : $corner}] \
                [llength $paths] {*}$figures]
        }
    }
}
