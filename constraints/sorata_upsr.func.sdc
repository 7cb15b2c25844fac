# sys_clk
create_clock -name sys_clk -period 7.348 [get_ports sys_clk]
set_clock_uncertainty -setup 0.25 [get_clocks sys_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sys_clk]

# rx_clk0 to rx_clk3
foreach port {0 1 2 3} {
    create_clock -name rx_clk$port -period 12.86 [get_ports rx_clk$port]
    set_clock_uncertainty -setup 0.4 [get_clocks rx_clk$port]
    set_clock_uncertainty -hold 0.05 [get_clocks rx_clk$port]
}

# hclk
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# test controls
# scan shift off, timed in the shift mode
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# slew of long data wires
# Liberty allows 2.5 ns, at which a load cell is 0.5 ns slower than with a
# sharp edge. At 0.64 ns, the slow corner's table point nearest a tenth of
# the sys_clk period, it is 0.17 ns slower (sg13g2_nand2_1, 39 fF). The
# target holds on the clocks' data paths, so test_mode and scan_en, constant
# in this mode, keep Liberty's limit.
set_max_transition -data_path 0.64 [all_clocks]

# port delays count from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl

# line ports, launched on the falling edge and timed against the clock pin
foreach port {0 1 2 3} {
    set line_inputs [get_ports [list rx_data${port}[*] rx_fs$port]]
    set_input_delay -clock rx_clk$port -clock_fall -max 5.8 $line_inputs
    set_input_delay -clock rx_clk$port -clock_fall -min 0.3 $line_inputs
}

# fabric port
set sys_reference [at_mean_arrival sys_clk]
set_output_delay {*}$sys_reference -max 3.7 [get_ports {fab_data[*] fab_valid fab_sof}]
set_output_delay {*}$sys_reference -min 0.0 [get_ports {fab_data[*] fab_valid fab_sof}]

# AHB-Lite, hresetn among the inputs
set ahb_reference [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$ahb_reference -max 11.0 $ahb_inputs
set_input_delay {*}$ahb_reference -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_reference -max 8.0 $ahb_outputs
set_output_delay {*}$ahb_reference -min 0.0 $ahb_outputs

# scan chain ends
# The chain ends carry no data in this mode and have no budget. They are
# timed against the mean arrival of the chain's clock and bounded to one of
# its periods to leave no path open. The shift mode times them. Chains 0 to 7
# run straight into the partitions. The top's chains start at shift data
# pins, which are cut below, and their inputs need no bound.
set scan_clocks {rx_clk0 sys_clk rx_clk1 sys_clk rx_clk2 sys_clk rx_clk3 sys_clk sys_clk sys_clk hclk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set scan_bounds {sys_clk 7.348 hclk 20.0 rx_clk0 12.86 rx_clk1 12.86 rx_clk2 12.86 rx_clk3 12.86}
dict for {clock bound} $scan_bounds {
    dict set scan_references $clock [at_mean_arrival $clock]
}
for {set chain 0} {$chain < 15} {incr chain} {
    set clock [lindex $scan_clocks $chain]
    set_input_delay {*}[dict get $scan_references $clock] 0.0 [get_ports scan_in[$chain]]
    set_output_delay {*}[dict get $scan_references $clock] 0.0 [get_ports scan_out[$chain]]
    set_max_delay [dict get $scan_bounds $clock] -ignore_clock_latency -to [get_ports scan_out[$chain]]
    if {$chain < 8} {
        set_max_delay [dict get $scan_bounds $clock] -ignore_clock_latency -from [get_ports scan_in[$chain]]
    }
}

# scan data inside the top
# The cells' checks on the shift input do not depend on scan_en, and each
# chain hop would be timed as a functional path. Shift data is not taken
# while scan_en is low, and its setup is cut here. The shift mode times these
# pins. Their hold stays, which lets this mode's hold repair keep the chain
# hops apart too. The pins exist from scan insertion on, and the synthesized
# netlist has none. That each flop and clock gate takes its SCE from scan_en
# is proved by the items "scan_en reaches the SCE pin of every scan flop" and
# "... of every clock gate" of scripts/check_floorplan_top.tcl.
# The search is hierarchical, and a flat analysis of both levels cuts the
# partitions' shift data by the same rule. There the proof is the sign-off
# equivalence of the partition's final netlist with its RTL, which holds
# scan_en low.
set scan_data [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data]} {
    set_false_path -setup -to $scan_data
}

# asynchronous inputs
# Loss of signal is a level sampled by a two-stage synchronizer in sys_clk.
# The wire to its first stage is bounded to one sys_clk period.
set_input_delay -clock sys_clk 0.0 [get_ports {rx_los0 rx_los1 rx_los2 rx_los3}]
set_max_delay 7.348 -ignore_clock_latency -from [get_ports {rx_los0 rx_los1 rx_los2 rx_los3}]
set_false_path -hold -from [get_ports {rx_los0 rx_los1 rx_los2 rx_los3}]
# The sys_clk and rx_clk resets assert at any time and are released through
# a synchronizer in their domain. Only their wires are bounded.
set_input_delay -clock sys_clk 0.0 [get_ports sys_rst_n]
set_max_delay 7.348 -ignore_clock_latency -from [get_ports sys_rst_n]
set_false_path -hold -from [get_ports sys_rst_n]
foreach port {0 1 2 3} {
    set_input_delay -clock rx_clk$port 0.0 [get_ports rx_rst_n$port]
    set_max_delay 7.348 -ignore_clock_latency -from [get_ports rx_rst_n$port]
    set_false_path -hold -from [get_ports rx_rst_n$port]
}

# clock domain crossings
# Port enables and register writes reach sys_clk through synchronizers and a
# request handshake. The bound keeps each bit within one sys_clk period.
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
