# first stages of the upsr_sync2 synchronizers
set sync_first_stages [get_pins {*stage1*/D}]

# The Gray write pointers, the path status and the counter answer toggle leave rx_clk registers for
# the first synchronizer stage in sys_clk. Each is bounded by one sys_clk period, which brings a
# pointer to sys_clk within the cycle that samples it, and its hold check is cut.
set_max_delay 7.348 -ignore_clock_latency -from [get_clocks rx_clk] -to $sync_first_stages
set_false_path -hold -from [get_clocks rx_clk] -to $sync_first_stages

# The counter request toggle leaves a sys_clk register for a synchronizer in rx_clk, bounded by one rx_clk period.
set_max_delay 12.86 -ignore_clock_latency -from [get_clocks sys_clk] -to $sync_first_stages
set_false_path -hold -from [get_clocks sys_clk] -to $sync_first_stages

# The cfg_* inputs are asynchronous to rx_clk and enter it through synchronizers, bounded by one
# rx_clk period. Their zero input delay only starts the paths that the bound then times.
set_input_delay 0.0 -clock sys_clk [get_ports cfg_*]
set_max_delay 12.86 -ignore_clock_latency -from [get_ports cfg_*] -to $sync_first_stages
set_false_path -hold -from [get_ports cfg_*] -to $sync_first_stages

# The counter read handshake carries its path number and its count beside the toggles. The path is
# taken in rx_clk only once the request toggle is through, and the count in sys_clk only once the
# answer toggle is through, so each is bounded by one period of the capturing clock.
set_max_delay 12.86 -ignore_clock_latency -from [get_cells {u_sync.request_path*}] -to [get_pins {u_sync.taken_path*/D}]
set_false_path -hold -from [get_cells {u_sync.request_path*}] -to [get_pins {u_sync.taken_path*/D}]
set_max_delay 7.348 -ignore_clock_latency -from [get_cells {u_sync.held_count*}] -to [get_pins {u_sync.mon_count*/D}]
set_false_path -hold -from [get_cells {u_sync.held_count*}] -to [get_pins {u_sync.mon_count*/D}]
