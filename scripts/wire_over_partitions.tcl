set_thread_count 4
set database [expr {[info exists ::env(WIRE_DB)] ? $::env(WIRE_DB) : "$::env(TOP_BUILD)/final.odb"}]
if {![file exists $database]} {
    error "wire over partitions: no database at $database"
}
read_db $database
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Signal and clock wire of the top inside each partition's outline, by layer.
# The partition's pins reach 0.72 um in from its edge, so wire that ends on a
# pin lies inside the outline by that much. The inner box leaves a 1 um band
# along the edge out, and counts only wire that passes over the partition.
set edge_band 1.0

proc value_of {table key} {
    expr {[dict exists $table $key] ? [dict get $table $key] : 0}
}

proc overlap {box low_x low_y high_x high_y} {
    set x0 [expr {max([$box xMin], $low_x)}]
    set y0 [expr {max([$box yMin], $low_y)}]
    set x1 [expr {min([$box xMax], $high_x)}]
    set y1 [expr {min([$box yMax], $high_y)}]
    if {$x1 <= $x0 || $y1 <= $y0} {
        return 0
    }
    # length along the segment, which runs along its longer side
    expr {[$box getDX] >= [$box getDY] ? $x1 - $x0 : $y1 - $y0}
}

set partitions {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "upsr_port"} {
        lappend partitions $instance
    }
}
if {[llength $partitions] != 4} {
    error "wire over partitions: [llength $partitions] upsr_port instances in $database, not 4"
}
set partitions [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $partitions]

set length {}
set nets {}
set pin_nets {}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        if {![$shape isSegment]} continue
        set layer [[$shape getTechLayer] getName]
        set box [$shape getBox]
        foreach instance $partitions {
            set outline [$instance getBBox]
            set name [$instance getName]
            set band [expr {round($edge_band * $unit)}]
            set outer [overlap $box [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
            if {!$outer} continue
            dict lappend pin_nets $name,$layer [$net getName]
            set inner [overlap $box [expr {[$outline xMin] + $band}] [expr {[$outline yMin] + $band}] \
                [expr {[$outline xMax] - $band}] [expr {[$outline yMax] - $band}]]
            if {$inner} {
                dict set length $name,$layer,$kind [expr {[value_of $length $name,$layer,$kind] + $inner}]
                dict lappend nets $name,$layer,$kind [$net getName]
            }
            dict set length $name,$layer,outline [expr {[value_of $length $name,$layer,outline] + $outer}]
        }
    }
}

# supply straps of the top over each partition
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            foreach instance $partitions {
                set outline [$instance getBBox]
                set x0 [expr {max([$box xMin], [$outline xMin])}]
                set y0 [expr {max([$box yMin], [$outline yMin])}]
                set x1 [expr {min([$box xMax], [$outline xMax])}]
                set y1 [expr {min([$box yMax], [$outline yMax])}]
                if {$x1 <= $x0 || $y1 <= $y0} continue
                set area [expr {double($x1 - $x0) * ($y1 - $y0) / $unit / $unit}]
                set key [$instance getName],$layer,[$net getName]
                dict set straps $key [expr {[value_of $straps $key] + $area}]
            }
        }
    }
}

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    }
}

puts [format "%-8s %-10s %12s %6s %12s %6s %12s %6s" partition layer "outline um" nets "signal um" nets "clock um" nets]
foreach instance $partitions {
    set name [$instance getName]
    set outline [$instance getBBox]
    set area [expr {double([$outline getDX]) * [$outline getDY] / $unit / $unit}]
    foreach layer $layers {
        set row [list [expr {[value_of $length $name,$layer,outline] / double($unit)}] \
            [llength [lsort -unique [expr {[dict exists $pin_nets $name,$layer] ? [dict get $pin_nets $name,$layer] : {}}]]]]
        foreach kind {signal clock} {
            set key $name,$layer,$kind
            lappend row [expr {[value_of $length $key] / double($unit)}] \
                [llength [lsort -unique [expr {[dict exists $nets $key] ? [dict get $nets $key] : {}}]]]
        }
        puts [format "%-8s %-10s %12.1f %6d %12.1f %6d %12.1f %6d" $name $layer {*}$row]
    }
    dict for {key value} $straps {
        lassign [split $key ,] strap_instance layer net
        if {$strap_instance ne $name} continue
        puts [format "%-8s %-10s strap %-4s %10.0f um2, %.1f %% of the outline" $name $layer $net $value \
            [expr {100.0 * $value / $area}]]
    }
}

# the database's own signal and clock wire by layer, and its longest net on each
set total {}
set longest {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set per_layer {}
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        if {![$shape isSegment]} continue
        set layer [[$shape getTechLayer] getName]
        set box [$shape getBox]
        dict set per_layer $layer [expr {[value_of $per_layer $layer] + max([$box getDX], [$box getDY])}]
    }
    dict for {layer value} $per_layer {
        dict set total $layer [expr {[value_of $total $layer] + $value}]
        if {$value > [lindex [value_of $longest $layer] 0]} {
            dict set longest $layer [list $value [$net getName]]
        }
    }
}
puts [format "\n%-10s %12s %10s  %s" layer "wire um" "longest um" "longest net of [$block getName]"]
foreach layer $layers {
    if {![dict exists $total $layer]} continue
    lassign [dict get $longest $layer] value name
    puts [format "%-10s %12.0f %10.1f  %s" $layer [expr {[dict get $total $layer] / double($unit)}] \
        [expr {$value / double($unit)}] $name]
}
