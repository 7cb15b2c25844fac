source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/query.tcl
source [file dirname [info script]]/figures.tcl
read_corners {slow fast}

set ::clock_tree_built 1
read_db $build/cts.odb
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1
set_dont_use {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}
set block [ord::get_db_block]
set partitions [partition_instances]

# A diode stands beside each input pin of the partitions and beside each
# input that a partition drives. The partition's abstract shows the top's
# wires no gate behind its pins, nor the partition's drivers, so the antenna
# check at this level cannot judge these nets.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc place_diode {net iterm} {
    set instance [odb::dbInst_create [ord::get_db_block] $::diode "partition_diode_$::diodes"]
    lassign [$iterm getAvgXY] found x y
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
    [$instance findITerm A] connect $net
    incr ::diodes
}
foreach instance $partitions {
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            place_diode $net $iterm
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getInst] getMaster] ne [$instance getMaster]} {
                place_diode $net $load
            }
        }
    }
}
puts "antenna: $diodes diodes at the partitions' pins and the inputs that they drive"
global_connect
detailed_placement

# routing capacity kept free on the lower layers
# Metal2 keeps 30% free for the ways into the pins. With the 65% that the
# partition keeps free, the columns beside the partitions' east edges
# overflowed the global routes.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
global_route -verbose -congestion_iterations 100 -congestion_report_file $build/grt_congestion.rpt
estimate_parasitics -global_routing
set report [open $build/grt_first.rpt w]
puts $report "global routes before repair"
report_clocks $report {slow fast}
clock_table $report $partitions
close $report

# repair on the global routes, then the routes of what moved
# Slews are repaired to 10% under the target, because sign-off's extraction
# read one routed wire 0.031 ns over 0.64 ns that these routes put under it.
set hold_margin 0.1
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose

set report [open $build/grt.rpt w]
puts $report "global routes after repair"
report_clocks $report {slow fast}
clock_table $report $partitions
foreach check {max_slew max_capacitance max_fanout} {
    with_output_to_variable text { report_check_types -$check -violators }
    puts $report "\n$check violations: [regexp -all -line {\(VIOLATED\)} $text]"
}
close $report
write_db $build/grt.odb
