source [file dirname [info script]]/../flow/sorata_upsr/views.tcl
source [file dirname [info script]]/../flow/sorata_upsr/query.tcl

set mode $::env(FIGURES_MODE)
set corner $::env(FIGURES_CORNER)
set part $::env(FIGURES_PART)
set constraints [dict get [dict create func $::env(TOP_SDC) shift $::env(TOP_SHIFT_SDC)] $mode]
set spef $build/sorata_upsr_$corner.spef

# One corner and one mode are loaded, as sign-off loads them. The final stage
# writes its database before extraction and reads these SPEF files back.
foreach file [list $build/final.odb $spef $constraints $::env(PORT_LEF) {*}[dict get $corner_libs $corner]] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "layout figures: missing or empty input $file"
    }
}
read_corners $corner
set ::clock_tree_built 1
read_db $build/final.odb
read_constraints $constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $spef

# Outputs that drive nothing have no parasitics. A net that is routed only in
# part means that the SPEF belongs to another layout.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
    error "layout figures: $spef does not annotate the nets of $build/final.odb"
}

set block [ord::get_db_block]
set output [open $::env(FIGURES_OUT) w]

# buffer, inverter or neither, from the cell's function in the timing view,
# so that delay cells count as buffers
proc cell_kind {master} {
    if {[dict exists $::kinds $master]} {
        return [dict get $::kinds $master]
    }
    set kind other
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell ne ""} {
        if {[get_property $cell is_inverter]} {
            set kind inverter
        } elseif {[get_property $cell is_buffer]} {
            set kind buffer
        }
    }
    dict set ::kinds $master $kind
    return $kind
}
set kinds {}

proc tally {masters} {
    set counts {}
    foreach master $masters {
        dict incr counts $master
    }
    join [lmap master [lsort [dict keys $counts]] { string cat $master " x" [dict get $counts $master] }] ", "
}

# The worst path of a check is taken from the report itself, so that the
# summary line and the stages printed below it describe the same path.
proc worst_path {side} {
    set fields {slew capacitance fanout input_pins nets}
    with_output_to_variable text {
        report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
            -fields $fields -digits 3
    }
    set starts [regexp -all -indices -line -inline {^Startpoint: } $text]
    if {![llength $starts]} {
        error "layout figures: no $side path in $::mode mode at the $::corner corner"
    }
    set worst ""
    set bounds [concat [lmap start $starts { lindex $start 0 }] [string length $text]]
    for {set i 0} {$i < [llength $starts]} {incr i} {
        set path [string trimright [string range $text [lindex $bounds $i] [expr {[lindex $bounds $i+1] - 1}]]]
        if {![regexp -line {^\s+(-?[0-9.]+)\s+slack \(} $path -> slack]} {
            error "layout figures: a $side path without slack in $::mode mode at the $::corner corner"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set chosen $path
        }
    }

    # the report must agree with the timer's own worst path
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set timer [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
    if {abs($timer - $worst) > 0.0006} {
        error "layout figures: reported worst $side slack $worst differs from the timer's [format %.4f $timer]"
    }
    return $chosen
}

# group, slack, ends, largest data slew and the repeaters of one reported path
proc path_summary {path side} {
    regexp -line {^Startpoint: (\S+)} $path -> start
    regexp -line {^Endpoint: (\S+)} $path -> end
    regexp -line {^Path Group: (.+)$} $path -> group
    regexp -line {^\s+(-?[0-9.]+)\s+slack \(} $path -> slack
    if {![regexp -line {^(Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+)Description} $path -> heading]} {
        error "layout figures: unexpected path heading in $::mode mode at the $::corner corner"
    }

    # numbers are right-aligned under their heading
    set slew_end [expr {[string first Slew $heading] + 3}]
    set slew_start [expr {[string first Cap $heading] + 3}]
    set text_start [expr {[string first Time $heading] + 4}]
    set from_port [regexp {Startpoint: \S+\s+\(input port} $path]
    set largest ""
    set instances {}
    set pins 0
    foreach line [split [lindex [split [string map [list "data arrival time" \x01] $path] \x01] 0] \n] {
        set description [string trim [string range $line $text_start end]]
        if {![regexp {^[\^v] (\S+) \((\S+)\)$} $description -> pin master]} continue
        incr pins
        if {$pins == 1 && !$from_port} continue
        set slew [string trim [string range $line $slew_start $slew_end]]
        if {$slew ne "" && ($largest eq "" || $slew > $largest)} {
            set largest $slew
            set largest_pin $pin
        }
        if {$master in {in out}} continue
        dict set instances [file dirname $pin] $master
    }
    if {$largest eq ""} {
        error "layout figures: no slew on the data path from $start"
    }
    set buffers {}
    set inverters {}
    dict for {instance master} $instances {
        switch [cell_kind $master] {
            buffer { lappend buffers $master }
            inverter { lappend inverters $master }
        }
    }
    format "%-5s %-6s %-5s %-14s %8.3f %6.3f %-40s %3d %3d  %s -> %s  buffers: %s  inverters: %s" \
        $::mode $::corner [expr {$side eq "max" ? "setup" : "hold"}] $group $slack $largest $largest_pin \
        [llength $buffers] [llength $inverters] $start $end \
        [expr {[llength $buffers] ? [tally $buffers] : "none"}] [expr {[llength $inverters] ? [tally $inverters] : "none"}]
}

# worst setup and hold paths
if {$part eq "paths"} {
    set summary [open $::env(FIGURES_SUMMARY) a]
    foreach side {max min} {
        set path [worst_path $side]
        puts $summary [path_summary $path $side]
        puts $output "$mode mode, $corner corner, worst [expr {$side eq "max" ? "setup" : "hold"}] path\n"
        puts $output "$path\n\n"
    }
    close $summary
    close $output
    exit
}

if {$part ne "layout"} {
    error "layout figures: FIGURES_PART is paths or layout, not $part"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] in {OUTPUT INOUT}} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            return $bterm
        }
    }
    return ""
}

proc term_name {term} {
    if {[string match *dbBTerm* $term]} {
        return [$term getName]
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc driver_master {term} {
    if {$term eq ""} {
        return none
    }
    if {[string match *dbBTerm* $term]} {
        return port
    }
    [[$term getInst] getMaster] getName
}

# a clock net if the database says so or a clock reaches its driver
proc is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        return 0
    }
    set pin [expr {[string match *dbBTerm* $driver] ? [get_ports [$driver getName]] : [get_pins [term_name $driver]]}]
    expr {[llength [get_property $pin clocks]] > 0}
}

proc is_repeater {instance} {
    expr {[cell_kind [[$instance getMaster] getName]] ne "other"}
}

proc signal_terms {instance direction} {
    lmap iterm [$instance getITerms] {
        if {[$iterm getIoType] ne $direction || [[$iterm getMTerm] getSigType] in {POWER GROUND}
            || [$iterm getNet] eq "NULL"} continue
        set iterm
    }
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

# Repeater chain through a net: up to the first driver that is no buffer or
# inverter, then down through every repeater load to the other loads.
proc repeater_chain {net} {
    set top $net
    set seen [list $net]
    while 1 {
        set driver [net_driver $top]
        if {$driver eq "" || [string match *dbBTerm* $driver] || ![is_repeater [$driver getInst]]} break
        set input [lindex [signal_terms [$driver getInst] INPUT] 0]
        if {$input eq "" || [$input getNet] in $seen} break
        set top [$input getNet]
        lappend seen $top
    }
    set nets {}
    set repeaters {}
    set sinks 0
    set queue [list $top]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current in $nets} continue
        lappend nets $current
        foreach load [loads $current] {
            if {[string match *dbITerm* $load] && [is_repeater [$load getInst]]} {
                lappend repeaters [$load getInst]
                foreach output [signal_terms [$load getInst] OUTPUT] {
                    lappend queue [$output getNet]
                }
            } else {
                incr sinks
            }
        }
    }
    set length 0
    foreach member $nets {
        if {[dict exists $::net_length $member]} {
            incr length [dict get $::net_length $member]
        }
    }
    list $top $nets [lsort -unique $repeaters] $sinks $length
}

# Routed length of every net with a wire, by layer, from its wire shapes.
# These sums equal the router's own detailed-route figures.
set net_length {}
set layer_length {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set kind [expr {[is_clock_net $net] ? "clock" : "signal"}]
    set length 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        incr length [$shape getLength]
        dict incr layer_length "$kind [[$shape getTechLayer] getName]" [$shape getLength]
    }
    dict set net_length $net $length
}
if {![dict size $layer_length]} {
    error "layout figures: no routed wire in $build/final.odb"
}

# buffers, inverters and delay cells by master
set cells {}
set spares {}
foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    set kind [cell_kind $master]
    if {$kind eq "other"} continue
    if {$kind eq "buffer" && [string match *dly* $master]} {
        set kind delay
    }
    dict incr cells "$kind $master"
    if {[string match spare_* [$instance getName]]} {
        dict incr spares "$kind $master"
    }
}
if {![dict size $cells]} {
    error "layout figures: no buffer, inverter or delay cell in $build/final.odb"
}
puts $output "Buffers, inverters and delay cells by master\n"
puts $output [format "%-10s %-24s %7s %7s" kind master count spares]
set totals {}
set spare_totals {}
foreach key [lsort [dict keys $cells]] {
    lassign $key kind master
    set spare [expr {[dict exists $spares $key] ? [dict get $spares $key] : 0}]
    puts $output [format "%-10s %-24s %7d %7d" $kind $master [dict get $cells $key] $spare]
    dict incr totals $kind [dict get $cells $key]
    dict incr spare_totals $kind $spare
}
dict for {kind count} $totals {
    puts $output [format "%-10s %-24s %7d %7d" $kind total $count [dict get $spare_totals $kind]]
}

# wire by layer
puts $output "\nRouted wire length by layer (um), supply nets excluded\n"
puts $output [format "%-10s %12s %12s %12s" layer all "clock nets" signal]
set sums {clock 0 signal 0}
foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    set lengths {}
    foreach kind {clock signal} {
        lappend lengths [expr {[dict exists $layer_length "$kind $name"] ? [dict get $layer_length "$kind $name"] : 0}]
        dict incr sums $kind [lindex $lengths end]
    }
    lassign $lengths clock signal
    if {$clock + $signal == 0} continue
    puts $output [format "%-10s %12.1f %12.1f %12.1f" $name [um [expr {$clock + $signal}]] [um $clock] [um $signal]]
}
set clock [dict get $sums clock]
set signal [dict get $sums signal]
puts $output [format "%-10s %12.1f %12.1f %12.1f" total [um [expr {$clock + $signal}]] [um $clock] [um $signal]]

# longest signal nets and their repeater chains
set longest {}
foreach {net length} [lsort -stride 2 -index 1 -integer -decreasing $net_length] {
    if {[is_clock_net $net]} continue
    lappend longest $net $length
    if {[llength $longest] == 30} break
}
if {[llength $longest] != 30} {
    error "layout figures: fewer than 15 routed signal nets in $build/final.odb"
}
puts $output "\nLongest signal nets (um), clock and supply nets excluded\n"
puts $output [format "%3s %-44s %9s %-44s %-22s %5s" # net length driver master loads]
set rank 0
foreach {net length} $longest {
    set driver [net_driver $net]
    puts $output [format "%3d %-44s %9.1f %-44s %-22s %5d" [incr rank] [$net getName] [um $length] \
        [expr {$driver eq "" ? "none" : [term_name $driver]}] [driver_master $driver] [llength [loads $net]]]
    lassign [repeater_chain $net] top nets repeaters sinks chain_length
    set source [net_driver $top]
    puts $output [format "    chain from %s (%s): %d nets, %.1f um, %d repeaters, %d end loads" \
        [expr {$source eq "" ? "none" : [term_name $source]}] [driver_master $source] \
        [llength $nets] [um $chain_length] [llength $repeaters] $sinks]
    if {[llength $repeaters]} {
        puts $output "    repeaters: [tally [lmap repeater $repeaters { [$repeater getMaster] getName }]]"
    }
}
close $output
