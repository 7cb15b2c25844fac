# spare cell clusters
# A cluster stands at each point of a grid over the given areas. Every input
# is tied low by the cluster's own tie cells, eight pins to a cell as the
# fanout limit asks, and every output is left open.
# The flops hold their reset, so their outputs are known, and take no clock
# until a metal fix joins their CLK pin to a leaf net of a tree. Gates and
# ties are dont_touch. The flops are not, since the tree builder stops on a
# dont_touch flop.
set spare_cluster {
    tiehi sg13g2_tiehi
    flop0 sg13g2_dfrbpq_1
    flop1 sg13g2_dfrbpq_1
    inv0 sg13g2_inv_2
    inv1 sg13g2_inv_2
    buf0 sg13g2_buf_4
    nand0 sg13g2_nand2_1
    nand1 sg13g2_nand2_1
    nor0 sg13g2_nor2_1
    nor1 sg13g2_nor2_1
    aoi0 sg13g2_a22oi_1
    aoi1 sg13g2_a21oi_1
    oai0 sg13g2_o21ai_1
    xnor0 sg13g2_xnor2_1
    mux0 sg13g2_mux2_1
}

proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# areas and keep-outs are lists of {x0 y0 x1 y1} in um
proc place_spares {areas keepouts pitch} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set count 0
    set clusters 0
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        set columns [expr {max(1, int(floor(($x1 - $x0) / $pitch)))}]
        set rows [expr {max(1, int(floor(($y1 - $y0) / $pitch)))}]
        set step_x [expr {($x1 - $x0) / $columns}]
        set step_y [expr {($y1 - $y0) / $rows}]
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set x [expr {$x0 + ($column + 0.5) * $step_x}]
                set y [expr {$y0 + ($row + 0.5) * $step_y}]
                if {[inside_any $x $y $keepouts]} continue
                set prefix spare_${clusters}
                set offset 0.0
                set ties 0
                set tie_loads 8
                set low NULL
                foreach {role master_name} $::spare_cluster {
                    set master [$db findMaster $master_name]
                    if {$master eq "NULL"} {
                        error "spares: no cell $master_name"
                    }
                    set inst [odb::dbInst_create $block $master ${prefix}_$role]
                    $inst setLocation [expr {round(($x + $offset) * [$block getDbUnitsPerMicron])}] \
                        [expr {round($y * [$block getDbUnitsPerMicron])}]
                    $inst setPlacementStatus PLACED
                    set offset [expr {$offset + [ord::dbu_to_microns [$master getWidth]]}]
                    incr count
                    foreach iterm [$inst getITerms] {
                        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
                        if {$tie_loads == 8} {
                            set low [odb::dbNet_create $block ${prefix}_low$ties]
                            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo$ties]
                            $tie setLocation [expr {round(($x + $offset) * [$block getDbUnitsPerMicron])}] \
                                [expr {round($y * [$block getDbUnitsPerMicron])}]
                            $tie setPlacementStatus PLACED
                            set offset [expr {$offset + [ord::dbu_to_microns [[$tie getMaster] getWidth]]}]
                            [$tie findITerm L_LO] connect $low
                            incr ties
                            incr count
                            set tie_loads 0
                        }
                        $iterm connect $low
                        incr tie_loads
                    }
                }
                incr clusters
            }
        }
    }

    # supply pins as the grid joins the rest
    global_connect
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {![string match *_flop* [$inst getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    puts "spares: $clusters clusters of [expr {[llength $::spare_cluster] / 2}] cells and their ties, $count cells"
}

# spares by master, to see that no step removed or changed them
proc count_spares {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            dict incr counts [[$inst getMaster] getName]
        }
    }
    return $counts
}

# spare pins that a step has joined to the logic: an input off its
# cluster's tie cells, a gate's or flop's output with a load, or a tie cell
# with a load that is no spare
proc spare_pins_astray {} {
    set astray 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set tie [string match sg13g2_tie* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                set driver ""
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            set driver [$other getInst]
                        }
                    }
                }
                if {$driver eq "" || ![string match spare_*_tielo* [$driver getName]]} {
                    incr astray
                }
            } elseif {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {$other ne $iterm && (!$tie || ![string match spare_* [[$other getInst] getName]])} {
                        incr astray
                    }
                }
                if {[llength [$net getBTerms]]} {
                    incr astray
                }
            }
        }
    }
    return $astray
}

# check_setup's list of unclocked pins without the spare flops, whose clock
# pins are tied until a fix uses them
proc without_spare_clocks {text} {
    set kept {}
    set spares 0
    foreach line [split $text \n] {
        if {[regexp {^\s+spare_\d+_flop\d+/CLK$} $line]} {
            incr spares
        } else {
            lappend kept $line
        }
    }
    set result {}
    foreach line $kept {
        if {[regexp {There are (\d+) unclocked register/latch pins} $line -> pins]} {
            if {$pins == $spares} continue
            if {$pins < $spares} {
                error "spares: $spares spare clock pins listed under $pins unclocked pins"
            }
            set line [string map [list $pins [expr {$pins - $spares}]] $line]
        }
        lappend result $line
    }
    join $result \n
}
