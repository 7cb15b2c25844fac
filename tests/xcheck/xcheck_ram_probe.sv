`timescale 1ns/1ps

module xcheck_ram_probe #(
  parameter WIDTH = 16,
  parameter ADDRESS_BITS = 8,
  parameter [WIDTH-1:0] READ_MASK = {WIDTH{1'b1}}
) (
  input                    A_CLK,
  input                    A_MEN,
  input                    A_WEN,
  input                    A_REN,
  input [ADDRESS_BITS-1:0] A_ADDR,
  input [WIDTH-1:0]        A_DIN,
  input [WIDTH-1:0]        A_BM,
  input [WIDTH-1:0]        A_DOUT,
  input                    B_CLK,
  input                    B_MEN,
  input                    B_WEN,
  input                    B_REN,
  input [ADDRESS_BITS-1:0] B_ADDR,
  input [WIDTH-1:0]        B_DIN,
  input [WIDTH-1:0]        B_BM,
  input [WIDTH-1:0]        B_DOUT
);

  import xcheck_pkg::*;

  bit a_read;
  bit b_read;

  // access controls, address and written bits at each clock edge
  function automatic bit access_known(string side, logic men, logic wen, logic ren, logic [ADDRESS_BITS-1:0] address,
                                      logic [WIDTH-1:0] data, logic [WIDTH-1:0] mask);
    if ($isunknown(men)) begin
      ram_fault($sformatf("%m port %s enable unknown at %0.1f ns", side, $realtime));
      return 0;
    end
    if (men !== 1'b1)
      return 0;
    if ($isunknown({wen, ren, address})) begin
      ram_fault($sformatf("%m port %s control or address unknown at %0.1f ns", side, $realtime));
      return 0;
    end
    if (wen === 1'b1 && ($isunknown(mask) || $isunknown(data & mask)))
      ram_fault($sformatf("%m port %s writes unknown data at %0.1f ns", side, $realtime));
    return wen !== 1'b1 && ren === 1'b1;
  endfunction

  always @(posedge A_CLK)
    if (checking)
      a_read = access_known("A", A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);

  always @(posedge B_CLK)
    if (checking)
      b_read = access_known("B", B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM);

  // read data half a cycle after the edge
  always @(negedge A_CLK)
    if (a_read) begin
      ram_reads++;
      if ($isunknown(A_DOUT & READ_MASK))
        ram_fault($sformatf("%m port A reads unknown data at %0.1f ns", $realtime));
      a_read = 0;
    end

  always @(negedge B_CLK)
    if (b_read) begin
      ram_reads++;
      if ($isunknown(B_DOUT & READ_MASK))
        ram_fault($sformatf("%m port B reads unknown data at %0.1f ns", $realtime));
      b_read = 0;
    end

endmodule
