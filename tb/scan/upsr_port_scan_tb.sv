`timescale 1ns/1ps

module upsr_port_scan_tb;

  localparam int CHAINS = 2;
  localparam int CLOCKS = 2;

  logic [CLOCKS-1:0] clocks;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  function automatic int clock_index(string name);
    case (name)
      "rx_clk": return 0;
      "sys_clk": return 1;
      default: return -1;
    endcase
  endfunction

  // shift with resets released, functional inputs at rest
  upsr_port dut (
    .rx_clk           (clocks[0]),
    .rx_rst_n         (1'b1),
    .rx_data          (32'd0),
    .rx_fs            (1'b0),
    .sys_clk          (clocks[1]),
    .sys_rst_n        (1'b1),
    .st_rd_en         (4'd0),
    .st_rd_addr       (32'd0),
    .st_rd_data       (),
    .st_wr_gray       (),
    .ps_lock          (),
    .ps_ais           (),
    .ps_lop           (),
    .ps_sd            (),
    .cfg_path_en      (48'd0),
    .cfg_sd_window    (16'd0),
    .cfg_sd_threshold (16'd0),
    .mon_req          (1'b0),
    .mon_path         (6'd0),
    .mon_ack          (),
    .mon_count        (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  `include "scan_flush.svh"

endmodule
