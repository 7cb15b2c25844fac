source flow/upsr_port/settings.tcl
source flow/common/stage.tcl
set_thread_count $threads
load_stage $build_dir/6_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# clock port of a pin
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
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        return [clock_port $input]
    }
    return ""
}

# reset flop not loaded from a RAM
proc known_after_reset {name} {
    set inst [[ord::get_db_block] findInst $name]
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$reset getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 1
        }
        if {[[$driver getMaster] isBlock]} {
            return 0
        }
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        set domain [clock_port [$inst findITerm CLK]]
        if {$domain ni $scan_chain_clocks} {
            error "[$inst getName] is clocked from '$domain', which has no chain"
        }
        dict set flops [$inst getName] $domain
    }
}

# A flop whose Q feeds only the D of one other flop of its domain is followed by that flop in the
# chain. That keeps each synchronizer's stages together, so no first stage feeds anything but its
# own second stage and no chain ends on one.
set next {}
set previous {}
dict for {name domain} $flops {
    set net [[[$block findInst $name] findITerm Q] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set load [lindex $loads 0]
    set follower [[$load getInst] getName]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $flops $follower]} continue
    if {[dict get $flops $follower] ne $domain || [dict exists $previous $follower]} continue
    dict set next $name $follower
    dict set previous $follower $name
}

# runs of such flops, each taken as one unit at the place of its head
set runs {}
set seen {}
dict for {name domain} $flops {
    if {[dict exists $previous $name]} continue
    set run [list $name]
    dict set seen $name 1
    while {[dict exists $next [lindex $run end]]} {
        set follower [dict get $next [lindex $run end]]
        if {[dict exists $seen $follower]} break
        lappend run $follower
        dict set seen $follower 1
    }
    dict lappend runs $domain $run
}
dict for {name domain} $flops {
    if {![dict exists $seen $name]} {
        dict lappend runs $domain [list $name]
    }
}

# Each chain snakes through its domain in horizontal bands, starting at the band of its scan_in pin.
set chain_index 0
set report {}
foreach clock $scan_chain_clocks {
    set units [dict get $runs $clock]
    set xs {}
    set ys {}
    foreach run $units {
        lassign [[$block findInst [lindex $run 0]] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
    set band [expr {max(1, int(sqrt(double($width) * ($high - $low + 1) / [llength $units]) * 2))}]
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set from_top [expr {[lindex [[$scan_in getBBox] yMin] 0] > ($low + $high) / 2}]

    set keyed {}
    foreach run $units x $xs y $ys {
        set row [expr {($y - $low) / $band}]
        if {$from_top} {
            set row [expr {($high - $low) / $band - $row}]
        }
        set along [expr {$row % 2 ? $x : -$x}]
        lappend keyed [list $row $along $run]
    }
    set units {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend units [lindex $item 2]
    }

    # In the functional mode scan_out shows the last flop of its chain, so the chain ends on the
    # nearest unit whose last flop is reset and not loaded from a RAM. A store's read-data register
    # holds the RAM's unknown output until its lane is first read.
    for {set index [expr {[llength $units] - 1}]} {$index >= 0} {incr index -1} {
        if {[known_after_reset [lindex $units $index end]]} break
    }
    if {$index < 0} {
        error "chain $chain_index has no flop that is known after reset"
    }
    set units [concat [lreplace $units $index $index] [list [lindex $units $index]]]
    set order [concat {*}$units]

    # chain connections
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in_$chain_index"]
        $scan_in connect $source
    }
    foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $source
        set source [[$inst findITerm Q] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "${name}_scan"]
            [$inst findITerm Q] connect $source
        }
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $source
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    lappend report "chain $chain_index $clock [llength $order] flops from [lindex $order 0] to [lindex $order end]"
    incr chain_index
}
foreach line $report {
    puts "scan: $line"
}

# Timing-driven placement strings the buffers of the reset nets into chains of up to 37 stages,
# 3.8 ns from sys_rst_n to the far store registers against 3.2 ns of budget. Those buffers go, and
# repair_design builds both trees anew by fanout.
set reset_buffers {}
foreach port $reset_ports {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            lappend reset_buffers [$inst getName]
            lappend nets [[$inst findITerm X] getNet]
        }
    }
}
puts "reset trees: [llength $reset_buffers] buffers removed"
if {[llength $reset_buffers]} {
    remove_buffers {*}$reset_buffers
}

# spares over the logic, clear of the RAMs and their halo
source flow/common/spares.tcl
set core [$block getCoreArea]
set ram_keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ram_keepouts [list [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]]
}
place_spares [list [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]] \
    $ram_keepouts $spare_pitch

# port buffers
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement

save_stage $build_dir/7_stitch.odb
