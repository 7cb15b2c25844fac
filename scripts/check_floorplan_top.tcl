set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(TOP_BUILD)
set ram_cell RM_IHPSG13_2P_256x32_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$ram_cell.lef
read_lef $::env(PORT_LEF)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${ram_cell}_slow_1p08V_125C.lib
read_liberty $::env(PORT_LIB)
# Registers, latches and clock gates are told by their setup checks, as the
# layout database marks them. A DEF alone leaves every cell combinational.
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set cell [sta::find_liberty_cell [$master getName]]
        if {$cell ne "NULL" && $cell ne "" && "setup" in [lmap arcs [$cell timing_arc_sets] { $arcs role }]} {
            $master setSequential 1
        }
    }
}
set def_file $build/placed.def
if {[info exists ::env(CHECK_DEF)]} {
    set def_file $::env(CHECK_DEF)
}
read_def $def_file
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set passed 0
set failed 0

proc um {value} {
    ord::dbu_to_microns $value
}

proc expect {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        incr ::passed
        puts "ok    $text"
    } else {
        incr ::failed
        puts "FAIL  $text"
    }
}

proc instances_of {master} {
    lmap instance [[ord::get_db_block] getInsts] {
        expr {[[$instance getMaster] getName] eq $master ? $instance : [continue]}
    }
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# box edge nearest a point
proc nearest_edge {box x y} {
    set gaps [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    lindex [lsort -stride 2 -index 1 -integer $gaps] 0
}

proc port_box {name} {
    set box ""
    foreach pin [[[ord::get_db_block] findBTerm $name] getBPins] {
        set box [lindex [$pin getBoxes] 0]
    }
    return $box
}

set die [$block getDieArea]
set site_width 0.48
set row_height 3.78

# partitions stacked on the west edge, port 0 at the north
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of upsr_port]]
expect {[llength $partitions] == 4} "four partitions"
set column_x [lsort -unique [lmap instance $partitions { [$instance getBBox] xMin }]]
expect {[llength $column_x] == 1} "partitions in one column"
set strip [um [lindex $column_x 0]]
expect {abs($strip - 30.0) <= $site_width} [format "west strip of %.2f um, 30 um planned" $strip]
set above [um [$die yMax]]
foreach instance $partitions {
    set box [$instance getBBox]
    set gap [expr {$above - [um [$box yMax]]}]
    if {$instance ne [lindex $partitions 0]} {
        expect {$gap <= 40.0 && $gap >= 40.0 - $row_height} [format "channel above [$instance getName] of %.2f um" $gap]
    }
    expect {[$instance getOrient] eq "R0"} "[$instance getName] upright"
    set above [um [$box yMin]]
}

# state RAM placement
set ram [lindex [instances_of $ram_cell] 0]
set ram_box [$ram getBBox]
expect {[$ram getOrient] eq "R270"} "state RAM turned a quarter, [$ram getOrient]"
lassign [centre [[$ram findITerm A_CLK] getBBox]] x y
expect {[nearest_edge $ram_box $x $y] eq "west"} "state RAM pins face west"
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
lassign [centre $ram_box] ram_x ram_y
expect {abs($ram_y - $middle) < [$ram_box getDY] / 4} "state RAM near mid-height"
expect {[$ram_box xMin] > [[[lindex $partitions 0] getBBox] xMax]} "state RAM in the top strip"
set guarded 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < [$ram_box xMin] && [$box xMax] > [$ram_box xMax] && [$box yMin] < [$ram_box yMin] && [$box yMax] > [$ram_box yMax]} {
        set guarded 1
    }
}
expect {$guarded} "state RAM keep-out"

# root gates beside the partitions' clock pins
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
foreach instance $partitions {
    set box [$instance getBBox]
    set gate [driver_of [$instance findITerm rx_clk]]
    expect {$gate ne "" && [[$gate getMaster] getName] eq "sg13g2_slgcp_1" && [[$gate getBBox] xMax] <= [$box xMin]} \
        "[$instance getName] rx_clk gate in the west strip"
    set gate [driver_of [$instance findITerm sys_clk]]
    expect {$gate ne "" && [[$gate getMaster] getName] eq "sg13g2_slgcp_1" && [[$gate getBBox] xMin] >= [$box xMax]
        && [um [expr {[[$gate getBBox] xMax] - [$box xMax]}]] <= 40.0} "[$instance getName] sys_clk gate beside the partition"
}

# pin sides
proc side_of {name} {
    set box [port_box $name]
    lassign [centre $box] x y
    nearest_edge [[ord::get_db_block] getDieArea] $x $y
}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [side_of $name]
    lassign [centre [port_box $name]] x y
    if {[regexp {^rx_[a-z_]+([0-3])} $name -> port]} {
        set box [[lindex $partitions $port] getBBox]
        set wanted west
        if {$y < [$box yMin] || $y > [$box yMax]} {
            lappend misplaced "$name beside another partition"
        }
    } elseif {[regexp {^fab_data\[(\d+)\]} $name -> bit]} {
        set wanted east
        if {($bit < 32) != ($y > [$ram_box yMax])} {
            lappend misplaced "$name on the wrong side of the RAM"
        }
    } elseif {$name in {sys_clk sys_rst_n fab_valid fab_sof}} {
        set wanted east
    } elseif {[string match h* $name] || $name eq "irq"} {
        set wanted north
    } elseif {[string match scan_* $name] || $name eq "test_mode"} {
        set wanted south
    } else {
        lappend misplaced "$name has no planned side"
        continue
    }
    if {$side ne $wanted} {
        lappend misplaced "$name on the $side edge"
    }
}
expect {![llength $misplaced]} "pin sides ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}])"
lassign [centre [port_box sys_clk]] x y
expect {abs($y - $middle) < [$ram_box getDY] / 4} "sys_clk at the middle of the east edge"

# supply grid
foreach net {VDD VSS} {
    expect {![catch {check_power_grid -net $net}]} "grid of $net reaches every row and the macros"
}
set loose 0
foreach instance [$block getInsts] {
    foreach iterm [$instance getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
expect {$loose == 0} "every supply pin on a supply net ($loose loose)"

# TopMetal2 carries only supply
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set signal_shapes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $top_layer} {
                incr signal_shapes
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        if {[$decoder getLayer] eq $top_layer} {
            incr signal_shapes
        }
    }
}
set supply_shapes 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $top_layer} {
                incr supply_shapes
            }
        }
    }
}
expect {$signal_shapes == 0 && $supply_shapes > 0} "TopMetal2 only for supply ($supply_shapes supply shapes, $signal_shapes signal)"

# utilization of the rows, fill left out
set cells 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]} {
        set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set rows 0.0
foreach row [$block getRows] {
    set rows [expr {$rows + [um [[$row getBBox] dx]] * [um [[$row getBBox] dy]]}]
}
set utilization [expr {100 * $cells / $rows}]
expect {$utilization < 70} [format "utilization %.1f%% of the rows, under 70%%" $utilization]
expect {![catch {check_placement}]} "legal placement"

# scan chains
# Repair puts hold cells on scan paths, which count as repeaters here.
proc is_repeater {instance} {
    regexp {^sg13g2_(buf_|inv_|dlygate4sd)[0-9]} [[$instance getMaster] getName]
}

# scan loads of a net
proc scan_loads {net} {
    set loads [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? [list port [$bterm getName]] : [continue]} }]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set instance [$iterm getInst]
        if {[is_repeater $instance]} {
            foreach output [$instance getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads [list flop $instance]
        }
    }
    return $loads
}

set chain_clocks {8 sys_clk 9 sys_clk 10 hclk 11 rx_clk0 12 rx_clk1 13 rx_clk2 14 rx_clk3}
set in_chains 0
set instance_count [llength [$block getInsts]]
dict for {chain wanted} $chain_clocks {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops 0
    set clocks {}
    set ended 0
    while {$net ne "NULL" && $flops <= $instance_count} {
        set loads [scan_loads $net]
        if {[list port "scan_out\[$chain\]"] in $loads} {
            set ended 1
            break
        }
        set net "NULL"
        foreach {kind flop} [concat {*}$loads] {
            if {$kind ne "flop"} continue
            lappend clocks {*}[lmap clock [get_property [sta::find_pin "[$flop getName]/CLK"] clocks] { get_name $clock }]
            set net [[$flop findITerm Q] getNet]
            incr flops
        }
    }
    incr in_chains $flops
    expect {$ended && [lsort -unique $clocks] in [list $wanted {}]} "chain $chain reaches scan_out through $flops flops of $wanted"
}
# scan_en at each SCE pin
# Only repeaters may lie on the way, with an even number of inverters.
proc from_port {net} {
    global scan_enable_nets
    if {[dict exists $scan_enable_nets $net]} {
        return [dict get $scan_enable_nets $net]
    }
    set found ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$found ne "" || ![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[is_repeater $driver]} {
            set found [from_port [[$driver findITerm A] getNet]]
            if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
                set found [expr {[string index $found 0] eq "!" ? [string range $found 1 end] : "!$found"}]
            }
        }
    }
    dict set scan_enable_nets $net $found
    return $found
}
set scan_enable_nets {}
set gates 0
set gates_astray 0
set flops 0
set flops_astray 0
foreach instance [$block getInsts] {
    set pin [$instance findITerm SCE]
    if {$pin eq "NULL"} continue
    set astray [expr {[$pin getNet] eq "NULL" || [from_port [$pin getNet]] ne "scan_en"}]
    if {[string match sg13g2_*lgcp* [[$instance getMaster] getName]]} {
        incr gates
        incr gates_astray $astray
    } else {
        incr flops
        incr flops_astray $astray
    }
}
# The functional constraints cut the scan data pins on the strength of these two checks.
expect {$gates >= 9 && $gates_astray == 0} "scan_en reaches the SCE pin of every clock gate ($gates_astray of $gates astray)"
expect {$flops > 0 && $flops_astray == 0} "scan_en reaches the SCE pin of every scan flop ($flops_astray of $flops astray)"

# spare flops stay out of the chains
set scan_flops [llength [lmap instance [$block getInsts] { expr {[string match sg13g2_sdfrbp* [[$instance getMaster] getName]] ? $instance : [continue]} }]]
set plain_flops [llength [lmap instance [$block getInsts] {
    expr {[regexp {^sg13g2_dfrbpq?_} [[$instance getMaster] getName]] && ![string match spare_* [$instance getName]] ? $instance : [continue]}
}]]
expect {$in_chains == $scan_flops && $plain_flops == 0} "every flop in a chain ($in_chains of $scan_flops, $plain_flops not replaced)"

# top cells in the west strip and the channels
# The plan gives the strip the line input buffers, the rx trunks and each
# rx gate with its sequencer, and the channels no cell of the top's logic.
# Repeaters, diodes and physical cells may stand in both. An inverter that
# synthesis placed in the logic counts as logic.
source [file dirname [info script]]/../flow/sorata_upsr/sequencer.tcl

proc cell_kind {instance} {
    set master [$instance getMaster]
    if {[string match spare_* [$instance getName]]} {
        return spare
    }
    switch -glob -- [$master getName] {
        sg13g2_*lgcp_* { return gate }
        sg13g2_buf_* - sg13g2_dlygate* { return repeater }
        sg13g2_inv_* { return [expr {[regexp {^_[0-9]+_$} [$instance getName]] ? "logic" : "repeater"}] }
        sg13g2_antennanp { return diode }
        sg13g2_tiehi - sg13g2_tielo { return tie }
        sg13g2_fill_* - sg13g2_decap_* { return physical }
    }
    expr {[$master isSequential] ? "register" : "logic"}
}

set planned [dict create]
foreach instance $partitions {
    regexp {([0-3])$} [$instance getName] -> port
    foreach cell [sequencer_cells $port] {
        dict set planned $cell sequencer
    }
    dict set planned [driver_of [$instance findITerm rx_clk]] gate
}

set zones [list "west strip" [list [$die xMin] [$die yMin] [lindex $column_x 0] [$die yMax]]]
foreach upper [lrange $partitions 0 end-1] lower [lrange $partitions 1 end] {
    lappend zones "channel below [$upper getName]" \
        [list [[$upper getBBox] xMin] [[$lower getBBox] yMax] [[$upper getBBox] xMax] [[$upper getBBox] yMin]]
}
set kinds {register gate logic tie spare repeater diode physical}
foreach {zone box} $zones {
    set counts [dict create {*}[concat {*}[lmap kind $kinds { list $kind 0 }]]]
    set unplanned {}
    lassign $box x_min y_min x_max y_max
    foreach instance [$block getInsts] {
        if {[[$instance getMaster] isBlock]} continue
        lassign [centre [$instance getBBox]] x y
        if {$x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} continue
        set kind [cell_kind $instance]
        dict incr counts $kind
        if {$kind in {repeater diode physical}} continue
        if {$zone eq "west strip" && [dict exists $planned $instance]} continue
        lappend unplanned [format "%s %s at (%.1f, %.1f)" $kind [$instance getName] [um $x] [um $y]]
    }
    puts "zone  $zone: [join [lmap kind $kinds { format "%s %d" $kind [dict get $counts $kind] }] {, }]"
    set shown [join [lrange $unplanned 0 2] {; }]
    expect {![llength $unplanned]} "$zone holds no register or logic cell beyond the plan's ([llength $unplanned] others[expr {[llength $unplanned] ? ", such as $shown" : ""}])"
}

# spares, each cluster whole and unconnected
source [file dirname [info script]]/../flow/common/spares.tcl
set spares [count_spares]
set clusters [expr {[dict exists $spares sg13g2_tiehi] ? [dict get $spares sg13g2_tiehi] : 0}]
set spare_count [tcl::mathop::+ 0 {*}[dict values $spares]]
set astray [spare_pins_astray]
expect {$clusters > 0 && $spare_count == $clusters * ([llength $spare_cluster] / 2 + 4) && $astray == 0} \
    "$clusters spare clusters of $spare_count cells, $astray pins joined to the logic"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
