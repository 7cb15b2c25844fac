# cells of each port's rx gate sequencer
# The registers carry the sequencer's name. Its logic is found by tracing
# from them and from the partition's rx reset pin: first every cell whose
# loads are all its cells or partition pins, then
# without those that have an input from elsewhere than its cells, a port or a
# tie cell. Buffers and delay cells count as wire and diodes as no load, so
# that the routed top gives the same cells as the placed one.
proc sequencer_cells {port} {
    set block [ord::get_db_block]
    set prefix "u_clk_ctrl.rx_region\\\[$port\\\]."
    set members [dict create]
    foreach instance [$block getInsts] {
        if {[string first $prefix [$instance getName]] == 0} {
            dict set members $instance named
        }
    }
    if {![dict size $members]} {
        error "west strip: no cells of u_clk_ctrl.rx_region\[$port\]"
    }

    # the region's reset to its partition, with the test bypass
    set partition [$block findInst u_port$port]
    set reset [source_of [[$partition findITerm rx_rst_n] getNet]]
    if {$reset ne "" && ![[$reset getMaster] isSequential]} {
        dict set members $reset traced
    }

    set changed 1
    while {$changed} {
        set changed 0
        foreach instance [dict keys $members] {
            foreach iterm [$instance getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set driver [source_of [$iterm getNet]]
                if {$driver eq ""} continue
                set master [$driver getMaster]
                if {[dict exists $members $driver] || [$master isSequential] || [$master isBlock]
                    || [string match sg13g2_tie* [$master getName]]} continue
                if {[loads_within $driver $members]} {
                    dict set members $driver traced
                    set changed 1
                }
            }
        }
    }

    set changed 1
    while {$changed} {
        set changed 0
        dict for {instance kind} $members {
            if {$kind eq "traced" && ![inputs_within $instance $members]} {
                dict unset members $instance
                set changed 1
            }
        }
    }
    dict keys $members
}

proc is_wire_cell {instance} {
    regexp {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$} [[$instance getMaster] getName]
}

# first driver ahead of a net that is not a repeater, or "" for a port
proc source_of {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[is_wire_cell $driver]} {
            return [source_of [[$driver findITerm A] getNet]]
        }
        return $driver
    }
    return ""
}

proc loads_within {instance members} {
    foreach iterm [$instance getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {![net_loads_within [$iterm getNet] $instance $members]} {
            return 0
        }
    }
    return 1
}

proc net_loads_within {net instance members} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach load [$net getITerms] {
        set other [$load getInst]
        if {$other eq $instance || [dict exists $members $other] || [[$other getMaster] getName] in {upsr_port sg13g2_antennanp}} continue
        if {[is_wire_cell $other] && [$load isInputSignal]} {
            set output [$other findITerm [output_pin $other]]
            if {[$output getNet] ne "NULL" && [net_loads_within [$output getNet] $other $members]} continue
        }
        return 0
    }
    return 1
}

proc output_pin {instance} {
    foreach iterm [$instance getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getMTerm] getName]
        }
    }
}

proc inputs_within {instance members} {
    foreach iterm [$instance getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [source_of [$iterm getNet]]
        if {$driver ne "" && ![dict exists $members $driver] && ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
            return 0
        }
    }
    return 1
}
