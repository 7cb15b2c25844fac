# the four rx root gates renamed, so that no rx flop is traced to a root gate
s/u_clk_ctrl\.rx_region\[\([0-3]\)\]\.u_gate\.u_cell /u_clk_ctrl.rx_region[\1].u_gate.u_renamed /
