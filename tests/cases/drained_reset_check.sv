// Engine line_drained without its reset

module drained_reset_check (
  input logic clk,
  input logic reset_pin,
  input logic test_mode,
  input logic scan_en,
  input logic core_rst_n,
  input logic bist_flush,
  input logic drain,
  input logic line_drained
);

  logic reset_seen = 1'b0;
  logic mutant_drained;

  // Start in a core reset, in functional mode
  always_ff @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!reset_pin);
    end
    assume (!test_mode);
    assume (!scan_en);
  end

  // Load the register at every edge, in reset too, from its power-up value
`ifdef HOLD_IN_RESET
  // Keep the value through a reset instead, where the check must fail
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      mutant_drained <= bist_flush ? 1'b0 : drain;
    end
  end
`else
  always_ff @(posedge clk) begin
    mutant_drained <= bist_flush ? 1'b0 : drain;
  end
`endif

  // Compare it wherever the window writer, its only reader, is out of reset
  always_comb begin
    if (core_rst_n) begin
      assert (mutant_drained == line_drained);
    end
  end

  // Reach a drained line, and a core reset that meets it
  always_comb begin
    if (core_rst_n) begin
      cover (line_drained);
    end
    if (!core_rst_n && reset_seen) begin
      cover (mutant_drained && !line_drained);
    end
  end

endmodule

bind saft drained_reset_check u_drained_reset_check (
  .clk         (clk),
  .reset_pin   (rst_n),
  .test_mode   (test_mode),
  .scan_en     (scan_en),
  .core_rst_n  (core_rst_n),
  .bist_flush  (bist_flush),
  .drain       (u_engine.drain),
  .line_drained(line_drained)
);
