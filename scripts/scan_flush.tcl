set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $rams/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
read_lef $rams/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# The partition's netlist is read first, because the top links its instances to it.
foreach netlist $::env(SCAN_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(SCAN_TOP)

set block [ord::get_db_block]
set failures 0

proc report_check {passed detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $detail"
    if {!$passed} {
        incr ::failures
    }
}

proc is_scan_flop {inst} {
    expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

proc is_clock_gate {inst} {
    expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}
}

# buffers, delay cells and inverters
proc through_pin {inst} {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} [$master getName]]} {
        return ""
    }
    return A
}

proc inverts {inst} {
    regexp {^sg13g2_(inv|clkinv)} [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    return [list none]
}

# clock port of a pin
proc clock_source {net} {
    if {[dict exists $::clock_of_net $net]} {
        return [dict get $::clock_of_net $net]
    }
    set source "?"
    lassign [driver_of $net] kind what pin
    if {$kind eq "port"} {
        set source $what
    } elseif {$kind eq "inst"} {
        set input [expr {[is_clock_gate $what] ? "CLK" : [through_pin $what]}]
        if {$input ne ""} {
            set source [clock_source [[$what findITerm $input] getNet]]
        }
    }
    dict set ::clock_of_net $net $source
    return $source
}

# scan flops by clock
set clock_of_net {}
set domain_of {}
set domain_size {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    set clock [expr {$net eq "NULL" ? "?" : [clock_source $net]}]
    dict set domain_of $inst $clock
    dict incr domain_size $clock
}
dict for {clock count} $domain_size {
    puts "scan flops on $clock: $count"
}

# chains traced back from scan_out
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]
set on_chain {}
set lengths {}
set output [open $::env(SCAN_DIR)/chains.txt w]
foreach index $chains {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set flops {}
    set inverted 0
    set end "no net"
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind what pin
        if {$kind eq "port"} {
            set end $what
            break
        }
        if {$kind ne "inst"} {
            set end "an undriven net [$net getName]"
            break
        }
        if {[is_scan_flop $what] && $pin eq "Q"} {
            if {[dict exists $on_chain $what]} {
                set end "[$what getName], already on chain [dict get $on_chain $what]"
                break
            }
            dict set on_chain $what $index
            lappend flops $what
            set net [[$what findITerm SCD] getNet]
            continue
        }
        set input [through_pin $what]
        if {$input eq ""} {
            set end "[$what getName] ([[$what getMaster] getName])"
            break
        }
        set inverted [expr {$inverted ^ [inverts $what]}]
        set net [[$what findITerm $input] getNet]
    }

    set clocks [lsort -unique [lmap flop $flops { dict get $domain_of $flop }]]
    set clock [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : "?"}]
    set length [llength $flops]
    set whole [expr {$end eq "scan_in\[$index\]"}]
    report_check [expr {$whole && $clock ne "?"}] \
        "chain $index traced: $length flops on [join $clocks { and }] from $end[expr {$inverted ? ", inverted" : ""}]"

    # A chain that does not trace whole is shifted once for each flop of its clock,
    # which still lets the flush find its length.
    if {$clock eq "?"} {
        set clock [expr {[llength $clocks] ? [lindex $clocks 0] : "?"}]
    }
    set limit $length
    if {!$whole && [dict exists $domain_size $clock]} {
        set limit [expr {max($length, [dict get $domain_size $clock])}]
    }
    set count [expr {[dict exists $domain_size $clock] ? [dict get $domain_size $clock] : 0}]
    puts $output "$index $clock [expr {$whole ? $length : 0}] $limit $inverted $count"
    dict lappend lengths $clock $length
}
close $output

# each scan flop on one chain of its clock
dict for {clock count} $domain_size {
    set traced [expr {[dict exists $lengths $clock] ? [tcl::mathop::+ {*}[dict get $lengths $clock]] : 0}]
    report_check [expr {$traced == $count}] "$clock: $traced flops on chains of $count scan flops"
}

# Verilog path below the dut
proc verilog_path {name} {
    set parts {}
    set part ""
    set escaped 0
    foreach char [split $name ""] {
        if {$escaped} {
            append part $char
            set escaped 0
        } elseif {$char eq "\\"} {
            set escaped 1
        } elseif {$char eq "/"} {
            lappend parts $part
            set part ""
        } else {
            append part $char
        }
    }
    lappend parts $part
    set path dut
    foreach part $parts {
        if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $part]} {
            append path .$part
        } else {
            append path ".\\$part "
        }
    }
    return $path
}

# clock gates watched in shift
set gates {}
set closed {}
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    lappend gates $inst
    set net [[$inst findITerm SCE] getNet]
    set source ""
    set inverted 0
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind what pin
        if {$kind eq "port"} {
            set source $what
            break
        }
        if {$kind ne "inst" || [through_pin $what] eq ""} break
        set inverted [expr {$inverted ^ [inverts $what]}]
        set net [[$what findITerm A] getNet]
    }
    if {$source ne "scan_en" || $inverted} {
        lappend closed [$inst getName]
    }
}
report_check [expr {[llength $gates] > 0 && ![llength $closed]}] \
    "[expr {[llength $gates] - [llength $closed]}] of [llength $gates] clock gates take scan_en on SCE[expr {[llength $closed] ? ", not [lindex $closed 0]" : ""}]"

# bit i of gate_output is gate i of the list
set list [open $::env(SCAN_DIR)/gates.txt w]
set include [open $::env(SCAN_DIR)/gates.svh w]
puts $include "  localparam int GATES = [llength $gates];"
puts $include "  wire \[GATES-1:0\] gate_output = \{"
set index [llength $gates]
foreach inst [lreverse $gates] {
    incr index -1
    set separator [expr {$index ? "," : ""}]
    puts $include "    [verilog_path [$inst getName]].GCLK$separator"
}
puts $include "  \};"
set index 0
set unclocked {}
foreach inst $gates {
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq "?"} {
        lappend unclocked [$inst getName]
    }
    puts $list "$index $clock [$inst getName]"
    incr index
}
close $include
close $list
report_check [expr {![llength $unclocked]}] \
    "[expr {[llength $gates] - [llength $unclocked]}] of [llength $gates] clock gates traced to a clock port[expr {[llength $unclocked] ? ", not [lindex $unclocked 0]" : ""}]"

exit [expr {$failures ? 1 : 0}]
