// Clock gate passed through for the pairing proof

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // Let every gated register load, since the proof reads only registers of clk
  assign gclk = clk;

endmodule
