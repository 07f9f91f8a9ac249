// Mux-scan flop with an inverted output, for gate-level shift simulation.
`timescale 1ns/1ps
module scan_flop_model (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  // The output moves 1 ps after the edge, so that a zero-delay clock tree with unequal depths
  // cannot race the next flop's capture.
  always @(posedge CLK)
    QN <= #0.001 ~(SE ? SI : D);

endmodule
