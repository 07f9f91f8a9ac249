// Synchronizes an active-low port reset into an active-high synchronous reset.
module hsr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic rst_async;

  assign rst_async = ~rst_n_in;

  hsr_sync u_sync (
    .clk (clk),
    .d   (rst_async),
    .q   (rst)
  );

endmodule
