`timescale 1ns/1ps

module sorata_upsr_scan_tb;

  localparam int CHAINS = 15;
  localparam int CLOCKS = 6;

  logic [CLOCKS-1:0] clocks;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  function automatic int clock_index(string name);
    case (name)
      "rx_clk0": return 0;
      "rx_clk1": return 1;
      "rx_clk2": return 2;
      "rx_clk3": return 3;
      "sys_clk": return 4;
      "hclk": return 5;
      default: return -1;
    endcase
  endfunction

  // in test_mode the reset pins drive the resets past their synchronizers
  sorata_upsr dut (
    .rx_clk0   (clocks[0]),
    .rx_rst_n0 (1'b1),
    .rx_data0  (32'd0),
    .rx_fs0    (1'b0),
    .rx_los0   (1'b0),
    .rx_clk1   (clocks[1]),
    .rx_rst_n1 (1'b1),
    .rx_data1  (32'd0),
    .rx_fs1    (1'b0),
    .rx_los1   (1'b0),
    .rx_clk2   (clocks[2]),
    .rx_rst_n2 (1'b1),
    .rx_data2  (32'd0),
    .rx_fs2    (1'b0),
    .rx_los2   (1'b0),
    .rx_clk3   (clocks[3]),
    .rx_rst_n3 (1'b1),
    .rx_data3  (32'd0),
    .rx_fs3    (1'b0),
    .rx_los3   (1'b0),
    .sys_clk   (clocks[4]),
    .sys_rst_n (1'b1),
    .fab_data  (),
    .fab_valid (),
    .fab_sof   (),
    .hclk      (clocks[5]),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'b010),
    .hburst    (3'b000),
    .hprot     (4'b0011),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (),
    .hresp     (),
    .hrdata    (),
    .irq       (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  `include "scan_flush.svh"

endmodule
