# WNS, TNS and failing ends of one side and corner
proc side_figures {side corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0.0] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count
        }
    }
    if {$worst eq ""} {
        error "no $side paths are timed at the $corner corner"
    }
    list $worst $total $count
}

# timing and electrical figures
proc eco_figures {corners} {
    set figures [dict create]
    foreach corner $corners {
        foreach {side check} {max setup min hold} {
            dict set figures "$check $corner" [side_figures $side $corner]
        }
    }
    foreach check {max_slew max_capacitance max_fanout} {
        with_output_to_variable text { report_check_types -$check -violators }
        dict set figures $check [regexp -all -line {\(VIOLATED\)} $text]
    }
    return $figures
}

# repairs called for
proc eco_repairs {figures} {
    set repairs {}
    dict for {name values} $figures {
        if {[llength $values] == 3} {
            if {[lindex $values 2]} {
                lappend repairs [lindex $name 0]
            }
        } elseif {$values} {
            lappend repairs design
        }
    }
    lsort -unique $repairs
}

# cell places by name, fill left out
proc cell_places {} {
    set places [dict create]
    foreach instance [[ord::get_db_block] getInsts] {
        set master [$instance getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set places [$instance getName] [list [$master getName] [$instance getLocation]]
    }
    return $places
}

# signal net pins by name
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# cell changes between two records
proc cell_changes {before after} {
    set changes [dict create added {} resized {} moved {} removed {}]
    dict for {name place} $after {
        lassign $place master location
        if {![dict exists $before $name]} {
            dict lappend changes added [list $name $master]
            continue
        }
        lassign [dict get $before $name] old_master old_location
        if {$master ne $old_master} {
            dict lappend changes resized [list $name "$old_master -> $master"]
        } elseif {$location ne $old_location} {
            dict lappend changes moved [list $name $master]
        }
    }
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            dict lappend changes removed [list $name [lindex $place 0]]
        }
    }
    return $changes
}

# Placed cells that the repair left alone are locked, and only new, resized and moved cells are
# legalized. The caller sets the returned cells back to PLACED.
proc lock_unchanged {before} {
    set locked {}
    foreach instance [[ord::get_db_block] getInsts] {
        set name [$instance getName]
        if {[$instance getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[dict get $before $name] eq [list [[$instance getMaster] getName] [$instance getLocation]]} {
            $instance setPlacementStatus LOCKED
            lappend locked $instance
        }
    }
    return $locked
}

# wires to route again
proc destroy_changed_wires {before after changes} {
    set block [ord::get_db_block]
    set names {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend names $name
        }
    }
    foreach kind {added resized moved} {
        foreach change [dict get $changes $kind] {
            foreach iterm [[$block findInst [lindex $change 0]] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend names [$net getName]
                }
            }
        }
    }
    set names [lsort -unique $names]
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return $names
}

# routed design faults
proc check_routed {prefix} {
    set antennas [check_antennas -report_file ${prefix}_antenna.rpt]
    drt::check_drc -output_file ${prefix}_drc.rpt
    set file [open ${prefix}_drc.rpt]
    set drc [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    set wiring [check_wiring]
    check_placement
    if {$drc || $antennas || $wiring} {
        write_def ${prefix}_failed.def
        error "routed design: $drc DRC violations, $antennas antenna violations, $wiring wiring faults"
    }
    return "router DRC violations $drc, antenna violations $antennas, wiring faults $wiring"
}

proc figure_line {name values} {
    if {[llength $values] == 3} {
        lassign $values worst total count
        return [format "%8.3f %9.3f %6d" $worst $total $count]
    }
    format "%8s %9s %6d" - - $values
}

# stage report
# With no figures after, nothing was changed.
proc write_eco_report {file title before after changes rerouted checks} {
    set report [open $file w]
    puts $report $title
    set repairs [eco_repairs $before]
    if {![llength $repairs]} {
        puts $report "nothing to fix: setup and hold met at every corner, no slew, capacitance or fanout violation"
        puts $report "the routed database is passed on unchanged"
    } else {
        puts $report "repaired: [join $repairs {, }]"
        puts $report [format "cells added %d, resized %d, moved %d, removed %d; nets rerouted %d" \
            {*}[lmap kind {added resized moved removed} { llength [dict get $changes $kind] }] [llength $rerouted]]
    }
    if {[dict size $after] && [llength [eco_repairs $after]]} {
        puts $report "still missing after the ECO: [join [eco_repairs $after] {, }]"
        puts "eco: still missing after the ECO: [join [eco_repairs $after] {, }]"
    }
    puts $report $checks
    puts $report ""
    set header [format "%-22s %8s %9s %6s" figure wns tns ends]
    if {[dict size $after]} {
        puts $report [format "%-22s %-25s %s" "" before after]
        append header [format " %8s %9s %6s" wns tns ends]
    }
    puts $report $header
    dict for {name values} $before {
        set line [format "%-22s %-25s" $name [figure_line $name $values]]
        if {[dict size $after]} {
            append line " " [figure_line $name [dict get $after $name]]
        }
        puts $report $line
    }
    if {[llength $repairs]} {
        puts $report ""
        foreach kind {added resized moved removed} {
            foreach change [dict get $changes $kind] {
                puts $report [format "%-8s %s %s" $kind {*}$change]
            }
        }
    }
    close $report
}
