// STATUS.ACTIVE without the pending word in window_busy

module window_busy_check (
  input logic       clk,
  input logic       reset_pin,
  input logic       test_mode,
  input logic       scan_en,
  input logic       core_rst_n,
  input logic       front_active,
  input logic       back_active,
  input logic       ingest_active,
  input logic       engine_busy,
  input logic [4:0] reserved,
  input logic [8:0] pad_left,
  input logic       pending_valid,
  input logic [6:0] pending_index,
  input logic       pending_last,
  input logic       scan_open,
  input logic       waiting_drain,
  input logic       line_end,
  input logic       closing,
  input logic       line_drained,
  input logic       lin_valid,
  input logic [6:0] word_count
);

  logic reset_seen = 1'b0;
  logic [6:0] words_taken;
  logic front_term;
  logic mutant_back_active;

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

  // Tie the window's scan to the words that the linearizer has given
  assign words_taken = word_count - {6'd0, lin_valid};

  always_comb begin
    if (core_rst_n) begin
      if (pending_valid) begin
        assert (pending_index == words_taken - 7'd1);
        assert (pending_last == (pending_index == 7'd127));
      end
      if (!scan_open) begin
        assert (words_taken == {6'd0, pending_valid});
      end
      if (line_end || closing || line_drained) begin
        assert (waiting_drain && !scan_open);
      end
    end
  end

  // Compare STATUS.ACTIVE of both copies
`ifdef INGEST_ONLY
  // Take the front term from the ingest alone, where the check must fail
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      front_term <= 1'b0;
    end else begin
      front_term <= ingest_active;
    end
  end
`else
  assign front_term = front_active;
`endif

  assign mutant_back_active = scan_open || engine_busy || reserved != 5'd0 || pad_left != 9'd0;

  always_comb begin
    assert ((front_term || back_active) == (front_term || mutant_back_active));
  end

  // Reach a pending word with no scan open, the only state where window_busy differs
  always_comb begin
    if (core_rst_n) begin
      cover (pending_valid && !scan_open);
    end
  end

endmodule

bind saft window_busy_check u_window_busy_check (
  .clk          (clk),
  .reset_pin    (rst_n),
  .test_mode    (test_mode),
  .scan_en      (scan_en),
  .core_rst_n   (core_rst_n),
  .front_active (front_active),
  .back_active  (back_active),
  .ingest_active(ingest_active),
  .engine_busy  (u_output.engine_busy),
  .reserved     (u_output.reserved),
  .pad_left     (u_output.pad_left),
  .pending_valid(u_window.pending_valid),
  .pending_index(u_window.pending_index),
  .pending_last (u_window.pending_last),
  .scan_open    (u_window.scan_open),
  .waiting_drain(u_window.waiting_drain),
  .line_end     (u_engine.line_end),
  .closing      (u_engine.closing),
  .line_drained (line_drained),
  .lin_valid    (lin_valid),
  .word_count   (u_linearizer.word_count)
);
