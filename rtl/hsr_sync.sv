// Two-flop synchronizer for one level signal.
module hsr_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;  // first stage, never timed into logic

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
