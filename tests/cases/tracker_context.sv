// Lateral-wave tracker under the ingest's beat order

module tracker_context #(
  parameter bit ENTRY_FACT = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_ready,
  input  logic [11:0]  beat_sample,
  input  logic [9:0]   beat_index,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_store,
  input  logic [127:0] cfg_template,
  input  logic [9:0]   cfg_gate_start,
  input  logic [7:0]   cfg_gate_length,
  input  logic         bist_flush,
  output logic         t0_update,
  output logic [15:0]  t0_value,
  output logic         err_peak,
  output logic         err_gate
);

  logic armed;
  logic stored_take;

  assign stored_take = beat_valid && beat_ready && beat_store;

  // Mark a reset or a flush until the next stored beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end else if (bist_flush) begin
      armed <= 1'b1;
    end else if (stored_take) begin
      armed <= 1'b0;
    end
  end

  // Take the first stored beat after a reset or a flush as the first of its scan
  lateral_tracker u_tracker (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_sample     (beat_sample),
    .beat_index      (beat_index),
    .beat_first      (beat_first || (ENTRY_FACT && armed && stored_take)),
    .beat_last       (beat_last),
    .beat_store      (beat_store),
    .beat_template   (cfg_template),
    .beat_gate_start (cfg_gate_start),
    .beat_gate_length(cfg_gate_length),
    .bist_flush      (bist_flush),
    .t0_update       (t0_update),
    .t0_value        (t0_value),
    .err_peak        (err_peak),
    .err_gate        (err_gate)
  );

endmodule
