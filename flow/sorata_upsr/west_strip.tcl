source [file dirname [info script]]/sequencer.tcl

# rows of the strip beside a height, nearest first
proc strip_rows {right y} {
    set found {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMax] > [dbu $right] + [dbu 1.0] || [$box xMin] > [dbu 1.0]} continue
        lappend found [list [expr {abs([um [$box yMin]] - $y)}] $row]
    }
    lmap entry [lsort -real -index 0 $found] { lindex $entry 1 }
}

# cells already fixed in a row of the strip
proc taken_in {row} {
    set box [$row getBBox]
    set spans {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {[$instance getPlacementStatus] ni {FIRM LOCKED}} continue
        set cell [$instance getBBox]
        if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] && [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin]} {
            lappend spans [list [$cell xMin] [$cell xMax]]
        }
    }
    return $spans
}

# Each sequencer's cells are packed into the rows nearest its gate, west of
# what already stands there, and fixed.
proc place_sequencer {port gate right} {
    set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap instance [sequencer_cells $port] { expr {[$instance getPlacementStatus] in {FIRM LOCKED} ? [continue] : $instance} }]]
    lassign [[$gate getBBox] yMin] gate_y
    set placed 0
    foreach row [strip_rows $right [um $gate_y]] {
        if {![llength $cells]} break
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set end [$box xMax]
        foreach span [taken_in $row] {
            set end [expr {min($end, [lindex $span 0])}]
        }
        set x [$box xMin]
        while {[llength $cells]} {
            set width [[[lindex $cells 0] getMaster] getWidth]
            if {$x + $width > $end} break
            set cells [lassign $cells instance]
            $instance setOrient [$row getOrient]
            $instance setLocation $x [$box yMin]
            $instance setPlacementStatus FIRM
            set x [expr {$x + ($width + $site - 1) / $site * $site}]
            incr placed
        }
    }
    if {[llength $cells]} {
        error "west strip: no room for [llength $cells] cells of port $port's sequencer"
    }
    puts "west strip: port $port sequencer, $placed cells placed beside [$gate getName]"
}

foreach instance [partition_instances] {
    set gate ""
    foreach iterm [[[$instance findITerm rx_clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    place_sequencer [port_number $instance] $gate [um [[$instance getBBox] xMin]]
}
