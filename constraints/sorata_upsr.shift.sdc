# sys_clk
create_clock -name sys_clk -period 50.0 [get_ports sys_clk]
set_clock_uncertainty -setup 0.25 [get_clocks sys_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sys_clk]

# rx_clk0 to rx_clk3
foreach port {0 1 2 3} {
    create_clock -name rx_clk$port -period 50.0 [get_ports rx_clk$port]
    set_clock_uncertainty -setup 0.4 [get_clocks rx_clk$port]
    set_clock_uncertainty -hold 0.05 [get_clocks rx_clk$port]
}

# hclk
create_clock -name hclk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# test controls
# flops shifting, clock gates open
set_case_analysis 1 [get_ports scan_en]
# reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port delays count from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl

# ports
# Shifting gives the ports no budget of their own. Each is timed against the
# mean arrival of its clock, and its paths are bounded to the tester's 40% of
# the shift period.
foreach clock {sys_clk hclk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    dict set references $clock [at_mean_arrival $clock]
}
foreach port {0 1 2 3} {
    set line_inputs [get_ports [list rx_data${port}[*] rx_fs$port]]
    set_input_delay {*}[dict get $references rx_clk$port] 0.0 $line_inputs
    set_max_delay 20.0 -ignore_clock_latency -from $line_inputs
}
set fabric_outputs [get_ports {fab_data[*] fab_valid fab_sof}]
set_output_delay {*}[dict get $references sys_clk] 0.0 $fabric_outputs
set_max_delay 20.0 -ignore_clock_latency -to $fabric_outputs
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay {*}[dict get $references hclk] 0.0 $ahb_inputs
set_max_delay 20.0 -ignore_clock_latency -from $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_output_delay {*}[dict get $references hclk] 0.0 $ahb_outputs
set_max_delay 20.0 -ignore_clock_latency -to $ahb_outputs
set scan_clocks {rx_clk0 sys_clk rx_clk1 sys_clk rx_clk2 sys_clk rx_clk3 sys_clk sys_clk sys_clk hclk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
for {set chain 0} {$chain < 15} {incr chain} {
    set clock [lindex $scan_clocks $chain]
    set_input_delay {*}[dict get $references $clock] 0.0 [get_ports scan_in[$chain]]
    set_output_delay {*}[dict get $references $clock] 0.0 [get_ports scan_out[$chain]]
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_in[$chain]]
    set_max_delay 20.0 -ignore_clock_latency -to [get_ports scan_out[$chain]]
}

# asynchronous inputs
# Loss of signal is a level sampled by a two-stage synchronizer in sys_clk.
# The tester holds it, and its wire gets 40% of the shift period.
set_input_delay -clock sys_clk 0.0 [get_ports {rx_los0 rx_los1 rx_los2 rx_los3}]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rx_los0 rx_los1 rx_los2 rx_los3}]
set_false_path -hold -from [get_ports {rx_los0 rx_los1 rx_los2 rx_los3}]
# test_mode takes the resets from the pins to the flops. The tester holds
# them during shift, and they get 40% of the shift period.
set_input_delay -clock sys_clk 0.0 [get_ports sys_rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports sys_rst_n]
set_false_path -hold -from [get_ports sys_rst_n]
foreach port {0 1 2 3} {
    set_input_delay -clock rx_clk$port 0.0 [get_ports rx_rst_n$port]
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports rx_rst_n$port]
    set_false_path -hold -from [get_ports rx_rst_n$port]
}

# clock domain crossings
# The functional crossings keep their bounds of one sys_clk period, because
# the clocks stay asynchronous to each other while shifting.
set_max_delay 7.348 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks sys_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks sys_clk]
# Acknowledges, read data and status come back to hclk the same way and are
# held until the handshake completes.
set_max_delay 7.348 -ignore_clock_latency -from [get_clocks sys_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks sys_clk] -to [get_clocks hclk]
foreach port {0 1 2 3} {
    # The gate sequencer's request into each rx_clk and its acknowledge back
    # are single bits through two-stage synchronizers, bounded to the
    # shorter period on both sides.
    set_max_delay 7.348 -ignore_clock_latency -from [get_clocks sys_clk] -to [get_clocks rx_clk$port]
    set_false_path -hold -from [get_clocks sys_clk] -to [get_clocks rx_clk$port]
    set_max_delay 7.348 -ignore_clock_latency -from [get_clocks rx_clk$port] -to [get_clocks sys_clk]
    set_false_path -hold -from [get_clocks rx_clk$port] -to [get_clocks sys_clk]
    # The partition's configuration comes straight from the AHB bank and is
    # synchronized into rx_clk inside the partition, which bounds its part by
    # one rx_clk period. The same bound holds from the bank's register.
    set_max_delay 12.86 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks rx_clk$port]
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks rx_clk$port]
}
