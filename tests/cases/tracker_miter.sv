// Original and mutated tracker side by side

module tracker_miter (
  input logic         rst_n,
  input logic         scan_en,
  input logic         beat_valid,
  input logic         beat_ready,
  input logic [11:0]  beat_sample,
  input logic [9:0]   beat_index,
  input logic         beat_first,
  input logic         beat_last,
  input logic         beat_store,
  input logic [127:0] cfg_template,
  input logic [9:0]   cfg_gate_start,
  input logic [7:0]   cfg_gate_length,
  input logic         bist_flush
);

  logic       clk = 1'b0;
  logic [1:0] age = 2'd0;

  logic        original_update;
  logic [15:0] original_value;
  logic        original_peak;
  logic        original_gate;
  logic        mutant_update;
  logic [15:0] mutant_value;
  logic        mutant_peak;
  logic        mutant_gate;

  // Toggle the clock on every step
  always @($global_clock) begin
    clk <= !clk;
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  // Hold reset over the first clock period
  always @* begin
    if (age < 2'd2) begin
      assume (!rst_n);
    end
  end

  original_context original (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_sample     (beat_sample),
    .beat_index      (beat_index),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_store      (beat_store),
    .cfg_template    (cfg_template),
    .cfg_gate_start  (cfg_gate_start),
    .cfg_gate_length (cfg_gate_length),
    .bist_flush      (bist_flush),
    .t0_update       (original_update),
    .t0_value        (original_value),
    .err_peak        (original_peak),
    .err_gate        (original_gate)
  );

  mutant_context mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_sample     (beat_sample),
    .beat_index      (beat_index),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_store      (beat_store),
    .cfg_template    (cfg_template),
    .cfg_gate_start  (cfg_gate_start),
    .cfg_gate_length (cfg_gate_length),
    .bist_flush      (bist_flush),
    .t0_update       (mutant_update),
    .t0_value        (mutant_value),
    .err_peak        (mutant_peak),
    .err_gate        (mutant_gate)
  );

  // Compare every output on every step
  always @* begin
    assert (original_update == mutant_update);
    assert (original_value == mutant_value);
    assert (original_peak == mutant_peak);
    assert (original_gate == mutant_gate);
  end

endmodule
