// Tracker entry after a flush

module tracker_entry_check (
  input logic clk,
  input logic rst_n,
  input logic reset_pin,
  input logic scan_en,
  input logic bist_flush,
  input logic beat_valid,
  input logic beat_ready,
  input logic beat_store,
  input logic beat_first
);

  logic reset_seen = 1'b0;
  logic armed;
  logic stored_take;

  // Start from a core reset
  always_ff @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!reset_pin);
    end
  end

  // Stay in functional mode, where every clock gate follows its enable
  always_comb begin
    assume (!scan_en);
  end

  // Mark a reset or a flush until the next stored beat
  assign stored_take = beat_valid && beat_ready && beat_store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end else if (bist_flush) begin
      armed <= 1'b1;
    end else if (stored_take) begin
      armed <= 1'b0;
    end
  end

  // Reach both kinds of stored beat
  always_comb begin
    if (rst_n) begin
      cover (armed && stored_take);
      cover (!armed && stored_take && !beat_first);
    end
  end

  // Check the first stored beat
  always_comb begin
    if (rst_n) begin
      assert (!(armed && stored_take && !beat_first));
    end
  end

endmodule

bind saft tracker_entry_check u_entry_check (
  .clk        (clk),
  .rst_n      (core_rst_n),
  .reset_pin  (rst_n),
  .scan_en    (scan_en),
  .bist_flush (bist_flush),
  .beat_valid (beat_valid),
  .beat_ready (beat_ready),
  .beat_store (beat_store),
  .beat_first (beat_first)
);
