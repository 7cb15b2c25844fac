source /opt/signoff/sdc.tcl

# sys_clk
create_clock -name sys_clk -period 7.348 [get_ports sys_clk]
set_clock_uncertainty -setup 0.25 [get_clocks sys_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sys_clk]

# rx_clk
create_clock -name rx_clk -period 12.86 [get_ports rx_clk]
set_clock_uncertainty -setup 0.4 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# test_mode is low in functional operation. It drives nothing in the partition and only
# selects the reset bypass of the top's synchronizers.
set_case_analysis 0 [get_ports test_mode]

# drivers, loads and variation
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# line inputs, launched on the falling edge of rx_clk and timed against the pin
# Before the tree, rx_clk carries its planned 4.6 ns insertion as an ideal latency, which the timer
# also adds to the external launch. The input delays are 4.6 ns shorter there, which keeps the
# capture edge's margin as the tree will give it.
set line_inputs [get_ports {rx_data[*] rx_fs}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_input_delay -clock rx_clk -clock_fall -max 5.8 $line_inputs
    set_input_delay -clock rx_clk -clock_fall -min 0.3 $line_inputs
} else {
    set_clock_latency 4.6 [get_clocks rx_clk]
    set_input_delay -clock rx_clk -clock_fall -max [expr {5.8 - 4.6}] $line_inputs
    set_input_delay -clock rx_clk -clock_fall -min [expr {0.3 - 4.6}] $line_inputs
}

# read side and its reset, register to register with the top
# Of the 6.398 ns left of a sys_clk cycle after 0.25 ns uncertainty and 0.7 ns skew across the
# hierarchy, each side gets 3.2 ns. The outside share of 3.9 ns is the top's 3.2 ns plus the skew.
# For hold the 0.7 ns skew is split evenly, 0.35 ns to each side.
set sys_outside [at_mean_arrival sys_clk]
set read_inputs [get_ports {sys_rst_n st_rd_en[*] st_rd_addr[*] mon_req mon_path[*]}]
set read_outputs [get_ports {st_rd_data[*] st_wr_gray[*] ps_lock[*] ps_ais[*] ps_lop[*] ps_sd[*] mon_ack mon_count[*]}]
set_input_delay {*}$sys_outside -max 3.9 $read_inputs
set_input_delay {*}$sys_outside -min -0.35 $read_inputs
set_output_delay {*}$sys_outside -max 3.9 $read_outputs
set_output_delay {*}$sys_outside -min -0.35 $read_outputs

# rx_rst_n comes from the top's synchronizer in rx_clk, with the same share as the sys_clk pins
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 3.9 [get_ports rx_rst_n]
set_input_delay {*}$rx_outside -min -0.35 [get_ports rx_rst_n]

# scan_en is static in functional operation. Bounding it by one sys_clk period, with its hold
# check cut, gives it a buffer tree that also lets a capture follow the last shift at speed. The
# zero input delay only starts its paths.
set_input_delay 0.0 -clock sys_clk [get_ports scan_en]
set_max_delay 7.348 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# scan chains, chain 0 in rx_clk and chain 1 in sys_clk
set_input_delay {*}$rx_outside -max 3.9 [get_ports {scan_in[0]}]
set_input_delay {*}$rx_outside -min -0.35 [get_ports {scan_in[0]}]
set_output_delay {*}$rx_outside -max 3.9 [get_ports {scan_out[0]}]
set_output_delay {*}$rx_outside -min -0.35 [get_ports {scan_out[0]}]
set_input_delay {*}$sys_outside -max 3.9 [get_ports {scan_in[1]}]
set_input_delay {*}$sys_outside -min -0.35 [get_ports {scan_in[1]}]
set_output_delay {*}$sys_outside -max 3.9 [get_ports {scan_out[1]}]
set_output_delay {*}$sys_outside -min -0.35 [get_ports {scan_out[1]}]

source [file join [file dirname [info script]] upsr_port.crossings.sdc]
