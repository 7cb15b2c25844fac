source /opt/signoff/sdc.tcl

# clocks, both at the 20 MHz shift rate
create_clock -name sys_clk -period 50.0 [get_ports sys_clk]
set_clock_uncertainty -setup 0.25 [get_clocks sys_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sys_clk]
create_clock -name rx_clk -period 50.0 [get_ports rx_clk]
set_clock_uncertainty -setup 0.4 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# Shift holds scan_en high, which loads each scan flop from its chain and opens each clock gate.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high for the whole test, which takes the resets straight from the top's pins.
set_case_analysis 1 [get_ports test_mode]

# drivers, loads and variation
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan chains, chain 0 in rx_clk and chain 1 in sys_clk, with the boundary share of the functional mode
set rx_outside [at_mean_arrival rx_clk]
set sys_outside [at_mean_arrival sys_clk]
set_input_delay {*}$rx_outside -max 3.9 [get_ports {scan_in[0]}]
set_input_delay {*}$rx_outside -min -0.35 [get_ports {scan_in[0]}]
set_output_delay {*}$rx_outside -max 3.9 [get_ports {scan_out[0]}]
set_output_delay {*}$rx_outside -min -0.35 [get_ports {scan_out[0]}]
set_input_delay {*}$sys_outside -max 3.9 [get_ports {scan_in[1]}]
set_input_delay {*}$sys_outside -min -0.35 [get_ports {scan_in[1]}]
set_output_delay {*}$sys_outside -max 3.9 [get_ports {scan_out[1]}]
set_output_delay {*}$sys_outside -min -0.35 [get_ports {scan_out[1]}]

# functional budgets kept, which the shift period covers easily
set line_inputs [get_ports {rx_data[*] rx_fs}]
set_input_delay -clock rx_clk -clock_fall -max 5.8 $line_inputs
set_input_delay -clock rx_clk -clock_fall -min 0.3 $line_inputs
set read_inputs [get_ports {sys_rst_n st_rd_en[*] st_rd_addr[*] mon_req mon_path[*]}]
set read_outputs [get_ports {st_rd_data[*] st_wr_gray[*] ps_lock[*] ps_ais[*] ps_lop[*] ps_sd[*] mon_ack mon_count[*]}]
set_input_delay {*}$sys_outside -max 3.9 $read_inputs
set_input_delay {*}$sys_outside -min -0.35 $read_inputs
set_output_delay {*}$sys_outside -max 3.9 $read_outputs
set_output_delay {*}$sys_outside -min -0.35 $read_outputs

set_input_delay {*}$rx_outside -max 3.9 [get_ports rx_rst_n]
set_input_delay {*}$rx_outside -min -0.35 [get_ports rx_rst_n]

# scan_en and test_mode are held by case analysis and stay untimed
source [file join [file dirname [info script]] upsr_port.crossings.sdc]
