source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/query.tcl
read_corners slow

read_db $build/floorplan.odb
read_constraints $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1
set block [ord::get_db_block]

# first placement
# Ring A's logic follows ports 0 and 1 and its fabric pins to the north half,
# ring B's to the south, without regions. The strip is sized for 52%, and the
# local density may reach 65% as placement buffers and sizes. At 70% a few
# spots beside the partitions' gates overflowed the global routes.
set density 0.65
set spare_pitch 180.0
global_placement -timing_driven -density $density

# each port's rx gate sequencer beside its gate in the west strip
source [file dirname [info script]]/west_strip.tcl

# chains by location, then the placement again with the chain wires
source [file dirname [info script]]/scan_stitch.tcl
global_placement -timing_driven -incremental -density $density

# register-level clock gates
# Global placement can leave a cell over a partition, and the legalizer then
# puts it in the nearest free rows, often a channel between partitions. One
# netlist had 18 of the AHB bank's gates there, up to 1,100 um from their
# registers, and another two threshold registers, 800 to 900 um from their
# banks. hclk missed its port skew each time. A register more than 200 um from
# the median of its bank moves to that median, and then each gate to the
# middle of its registers, before the legalizer runs.
set root_cells [root_gates]
set bank_reach [dbu 200]
foreach gate [instances_of sg13g2_slgcp_1] {
    if {$gate in $root_cells} continue
    set registers {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $gate} {
            lappend registers [$iterm getInst]
        }
    }
    if {![llength $registers]} continue
    set xs [lsort -integer [lmap register $registers { lindex [$register getLocation] 0 }]]
    set ys [lsort -integer [lmap register $registers { lindex [$register getLocation] 1 }]]
    set median_x [lindex $xs [expr {[llength $xs] / 2}]]
    set median_y [lindex $ys [expr {[llength $ys] / 2}]]
    foreach register $registers {
        lassign [$register getLocation] x y
        if {abs($x - $median_x) + abs($y - $median_y) > $bank_reach} {
            puts "moved [$register getName] from [um $x] [um $y] to its bank"
            $register setLocation $median_x $median_y
        }
    }
    set xs [lmap register $registers { lindex [$register getLocation] 0 }]
    set ys [lmap register $registers { lindex [$register getLocation] 1 }]
    $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# spares over the top strip, clear of the RAM's keep-out
source flow/common/spares.tcl
set strip_west [um [[[lindex [partition_instances] 0] getBBox] xMax]]
set die [$block getDieArea]
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= [dbu $strip_west]} {
        lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
place_spares [list [list $strip_west 0 [um [$die xMax]] [um [$die yMax]]]] $keepouts $spare_pitch

# The west strip opens for the line input buffers and the repeaters of its
# own nets, now that global placement is done.
foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] xMax] <= [dbu 31.0] && [[$blockage getBBox] xMin] == 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# reset trees
# Timing-driven placement strings the buffers of the reset nets into chains.
# One behind u_read_sched0's synchronizer ran through 40 buffers and set the
# top's worst recovery path. Every buffer between a reset pin and its
# driving gate goes, and repair_design builds each net again as a tree by
# fanout.
set reset_buffers [dict create]
foreach instance [$block getInsts] {
    set pin [$instance findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "" || [dict exists $reset_buffers $buffer]} break
        dict set reset_buffers $buffer 1
        set net [[$buffer findITerm A] getNet]
    }
}
puts "reset trees: [dict size $reset_buffers] buffers removed"
if {[dict size $reset_buffers]} {
    remove_buffers {*}[lmap buffer [dict keys $reset_buffers] { $buffer getName }]
}

# a buffer of its own at every port that switches, as sign-off asks of a
# block, kept by the later repairs
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement

# placement checks
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
check_constrained
check_exceptions

source [file dirname [info script]]/report.tcl
write_db $build/placed.odb
write_def $build/placed.def
