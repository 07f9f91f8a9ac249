// Behavioural 256 x 34 plane for gate-level shift simulation, in place of the kit's model.
`timescale 1ns/1ps
module fakeram7_256x34 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [33:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [33:0] wd_in;
  input clk;
  input ce_in;

  reg [33:0] memory [0:255];

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= #0.001 memory[addr_in];
    end

endmodule
