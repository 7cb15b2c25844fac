proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $pattern"
    }
    return $names
}

# line pins beside the partition's own west pins
foreach instance $partitions {
    set port [port_number $instance]
    set low $die_height
    set high 0
    foreach iterm [$instance getITerms] {
        if {![string match rx_* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set low [expr {min($low, [um [$box yMin]])}]
        set high [expr {max($high, [um [$box yMax]])}]
    }
    set line_pins [concat rx_clk$port rx_rst_n$port [port_names rx_data${port}*] rx_fs$port rx_los$port]
    set_io_pin_constraint -pin_names $line_pins -region left:[expr {$low - $channel}]-[expr {$high + $channel}]
}

# fabric pins, ring A north of the RAM and ring B south of it
set ring_a {}
set ring_b {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend ring_a "fab_data\[$bit\]"
    lappend ring_b "fab_data\[[expr {63 - $bit}]\]"
}
set ram_top [expr {$ram_y + $ram_height}]
set_io_pin_constraint -group -order -pin_names $ring_a -region right:$ram_top-[expr {$ram_top + $ram_height / 2}]
set_io_pin_constraint -group -order -pin_names $ring_b -region right:[expr {$ram_y - $ram_height / 2}]-$ram_y

# sys_clk enters at the middle of the east edge, its reset and the frame flags beside it
set middle [expr {$die_height / 2}]
place_pin -pin_name sys_clk -layer Metal3 -location [list $die_width $middle] -force_to_die_boundary
set_io_pin_constraint -pin_names {sys_rst_n fab_valid fab_sof} -region right:[expr {$middle - $channel}]-[expr {$middle + $channel}]

# AHB on the north edge and scan on the south edge, over the top strip
set ahb_pins [concat hclk hresetn hsel [port_names haddr*] [port_names htrans*] hwrite [port_names hsize*] \
    [port_names hburst*] [port_names hprot*] [port_names hwdata*] hready hreadyout hresp [port_names hrdata*] irq]
set_io_pin_constraint -pin_names $ahb_pins -region top:$strip_x-$die_width
set scan_pins [concat scan_en test_mode [port_names scan_in*] [port_names scan_out*]]
set_io_pin_constraint -pin_names $scan_pins -region bottom:$strip_x-$die_width

# The TopMetal1 straps reach the Metal1 rails along the north and south
# edges through stacks of vias, whose Metal2 pads would short a pin there.
set stacks {}
foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
            lappend stacks [list [um [$shape xMin]] [um [$shape xMax]]]
        }
    }
}
set excluded {}
foreach stack [lsort -unique $stacks] {
    lassign $stack low high
    foreach edge {top bottom} {
        lappend excluded -exclude $edge:[expr {$low - 1.0}]-[expr {$high + 1.0}]
    }
}

place_pins -hor_layers Metal3 -ver_layers Metal2 {*}$excluded
