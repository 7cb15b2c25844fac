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
global_placement -timing_driven -density $density

# chains by location, then the placement again with the chain wires
source [file dirname [info script]]/scan_stitch.tcl
global_placement -timing_driven -incremental -density $density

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
