source flow/upsr_port/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $ram_lef
read_def $::env(CHECK_DEF)

set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc report_check {name passed detail} {
    puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

# utilization at the floorplan, RAMs included
if {$stage eq "floorplan"} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set utilization [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
    report_check utilization [expr {abs($utilization - $target_utilization) <= 0.03}] \
        [format "%.1f %% against %.0f %% +-3" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

set aspect [expr {double([$core dx]) / [$core dy]}]
report_check aspect [expr {abs($aspect / $aspect_ratio - 1) <= 0.05}] [format "%.2f:1 against %.1f:1" $aspect $aspect_ratio]

# RAM orientation and keep-outs
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set halo [expr {round($macro_halo * $dbu)}]
set rams 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr rams
    set name [$inst getName]
    set box [$inst getBBox]
    set master [$inst getMaster]
    set pin_y {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set shape [$mterm getBBox]
        lappend pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    }
    set master_low [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y] < [$master getHeight] / 2}]
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    set pins_low [expr {$master_low != $flipped}]
    set north [expr {[$box yMin] > $middle}]
    report_check "orientation" [expr {$pins_low == $north}] \
        "$name [$inst getOrient], pins on its [expr {$pins_low ? "south" : "north"}] edge, in the [expr {$north ? "north" : "south"}] row"

    set ring [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    set covered 0
    foreach blockage [$block getBlockages] {
        set keep [$blockage getBBox]
        if {[$keep xMin] <= [lindex $ring 0] && [$keep yMin] <= [lindex $ring 1] &&
            [$keep xMax] >= [lindex $ring 2] && [$keep yMax] >= [lindex $ring 3]} {
            set covered 1
        }
    }
    set intruders 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
        set cell [$other getBBox]
        if {[$cell xMax] > [lindex $ring 0] && [$cell xMin] < [lindex $ring 2] &&
            [$cell yMax] > [lindex $ring 1] && [$cell yMin] < [lindex $ring 3]} {
            incr intruders
        }
    }
    report_check keep-out [expr {$covered && !$intruders}] \
        "$name: [expr {$covered ? "blockage" : "no blockage"}] of $macro_halo um, $intruders cells inside"
}
report_check rams [expr {$rams == 4}] "$rams RAMs"

# pin sides
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set west 0
    foreach pattern $west_pins {
        if {[string match $pattern $name]} {
            set west 1
        }
    }
    set edge [expr {$west ? [$die xMin] : [$die xMax]}]
    set on_edge [expr {$west ? [$box xMin] == $edge : [$box xMax] == $edge}]
    if {$name in $mid_height_pins} {
        set height [expr {double([$box yMin] + [$box yMax]) / 2 / [$die dy]}]
        set on_edge [expr {$on_edge && abs($height - 0.5) <= 0.02}]
    }
    if {!$on_edge} {
        lappend misplaced $name
    }
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getName] ni $pin_layers} {
        lappend misplaced "$name on [$layer getName]"
    }
    incr pins
}
report_check "pin sides" [expr {![llength $misplaced]}] \
    "$pins signal pins; line pins west, sys_clk and sys_rst_n east at mid-height, the rest east; misplaced: [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {, }] : "none"}]"

# routing layers
set tracks {}
foreach grid [$block getTrackGrids] {
    lappend tracks [[$grid getTechLayer] getName]
}
set above {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} {
            lappend above [$net getName]
            break
        }
    }
}
set supply_layers {}
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend supply_layers [[$shape getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
set untracked {}
foreach layer $track_layers {
    if {$layer ni $tracks} {
        lappend untracked $layer
    }
}
report_check "routing layers" [expr {[lindex [split $signal_layers -] end] eq "Metal5" && ![llength $above] &&
    ![llength $untracked] && $supply_layers eq "TopMetal1"}] \
    "signal $signal_layers, tracks on [join $tracks { }], [llength $above] nets above Metal5, supply pins on [join $supply_layers { }]"

# scan chains
proc clock_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                return [clock_port $input]
            }
        }
    }
    return ""
}

# next SCD pin or scan output
# Repair may have put buffers and hold cells on a scan net, and they are passed.
proc scan_load {net scan_masters scan_out} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $scan_out} {
                return [list out $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD" && $master in $scan_masters} {
                return [list flop $iterm]
            }
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return {none {}}
}

# source port of a scan enable
proc scan_enable_source {net} {
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "" : [$bterm getName]}]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set gates 0
set strays {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_cells} continue
    incr gates
    if {[scan_enable_source [[$inst findITerm SCE] getNet]] ne "scan_en"} {
        lappend strays [$inst getName]
    }
}
report_check "clock gates" [expr {![llength $strays]}] \
    "$gates gates, [expr {$gates - [llength $strays]}] with SCE on scan_en; apart: [expr {[llength $strays] ? [join [lrange $strays 0 9] {, }] : "none"}]"

if {$stage eq "placed"} {
    set scan_masters [dict values $scan_twins]
    set flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters} {
            incr flops
        }
    }
    set chained 0
    set index 0
    foreach clock $scan_chain_clocks {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        set domains {}
        set last ""
        set ends_out 0
        while {$net ne "NULL" && $length <= $flops} {
            set next "NULL"
            lassign [scan_load $net $scan_masters "scan_out\[$index\]"] kind iterm
            if {$kind eq "out"} {
                set ends_out 1
                break
            }
            if {$kind eq "flop"} {
                set inst [$iterm getInst]
                lappend domains [clock_port [$inst findITerm CLK]]
                set last [$inst getName]
                set next [[$inst findITerm Q] getNet]
                incr length
            }
            if {$next eq "NULL" && !$ends_out} {
                set net "NULL"
                break
            }
            set net $next
        }
        set domains [lsort -unique $domains]
        set passed [expr {$ends_out && $length > 0 && $domains eq $clock && ![string match *stage1* $last]}]
        report_check "scan chain $index" $passed "$length flops in [join $domains {, }], ends on $last, [expr {$ends_out ? "reaches" : "misses"}] scan_out\[$index\]"
        incr chained $length
        incr index
    }
    report_check "scan flops" [expr {$chained == $flops && $flops > 0}] "$chained of $flops scan flops on the chains"
}

# spares, each cluster whole and unconnected
if {$stage eq "placed"} {
    source [file dirname [info script]]/../flow/common/spares.tcl
    set spares [count_spares]
    set clusters [expr {[dict exists $spares sg13g2_tiehi] ? [dict get $spares sg13g2_tiehi] : 0}]
    set spare_count [tcl::mathop::+ 0 {*}[dict values $spares]]
    set astray [spare_pins_astray]
    report_check "spares" [expr {$clusters > 0 && $spare_count == $clusters * ([llength $spare_cluster] / 2 + 4) && $astray == 0}] \
        "$clusters clusters of $spare_count cells, $astray pins joined to the logic"
}

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "all checks passed"
