// Behavioural 256 x 34 single-port SRAM with the ports of fakeram7_256x34.
module fakeram7_256x34 (
  output reg  [33:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [33:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [33:0] memory [0:255];

  integer word;

  // The output is unknown after a cycle without enable, so a reader that
  // relies on a held output is caught. An unknown enable, write enable or
  // address in an enabled cycle may have written any word, so the whole array
  // and the output become unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 34'bx;
    end else if (ce_in !== 1'b1 || (^we_in) === 1'bx || (^addr_in) === 1'bx) begin
      for (word = 0; word < 256; word = word + 1)
        memory[word] <= 34'bx;
      rd_out <= 34'bx;
    end else begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
