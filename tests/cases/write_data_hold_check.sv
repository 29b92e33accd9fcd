// Window write data with bit 1 of its hold path inverted

module write_data_hold_check (
  input logic        clk,
  input logic        reset_pin,
  input logic        test_mode,
  input logic        scan_en,
  input logic        core_rst_n,
  input logic        write_grant,
  input logic [31:0] pending_word,
  input logic [31:0] write_data,
  input logic [7:0]  bank_we0,
  input logic        bist_sel
);

  logic        reset_seen = 1'b0;
  logic [31:0] mutant_data;
  logic [31:0] mutant_next;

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

  // Load the mutated register from the same grant and word
`ifdef LOAD_PATH
  // Invert the bit on the load path instead, where the banks must see it
  assign mutant_next = write_grant ? pending_word ^ 32'h2 : mutant_data;
`else
  assign mutant_next = write_grant ? pending_word : mutant_data ^ 32'h2;
`endif

  always_ff @(posedge clk) begin
    mutant_data <= mutant_next;
  end

  // Compare the data at every bank write of port 0
  // A macro takes din0 only at an edge with csb0 and web0 low, and web0 is the
  // inverse of bank_we0 outside the self-test, which drives its own data.
  always_comb begin
    if (!bist_sel && bank_we0 != 8'd0) begin
      assert (mutant_data == write_data);
    end
  end

  // Reach a bank write right after the hold path made the registers differ
  logic loaded = 1'b0;
  logic differed_before = 1'b0;

  always_ff @(posedge clk) begin
    if (write_grant) begin
      loaded <= 1'b1;
    end
    differed_before <= loaded && mutant_data != write_data;
  end

  always_comb begin
    if (core_rst_n) begin
      cover (!bist_sel && bank_we0 != 8'd0 && differed_before);
    end
  end

endmodule

bind saft write_data_hold_check u_write_data_hold_check (
  .clk         (clk),
  .reset_pin   (rst_n),
  .test_mode   (test_mode),
  .scan_en     (scan_en),
  .core_rst_n  (core_rst_n),
  .write_grant (u_window.write_grant),
  .pending_word(u_window.pending_word),
  .write_data  (u_window.write_data),
  .bank_we0    (bank_we0),
  .bist_sel    (bist_sel)
);
