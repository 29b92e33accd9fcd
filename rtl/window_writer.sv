// Scan window writer

module window_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // linearized scans
  input  logic             lin_valid,
  output logic             lin_ready,
  input  logic [31:0]      lin_word,
  input  logic [6:0]       lin_index,
  input  logic             lin_last,
  input  logic [15:0]      lin_tuser,
  input  logic [15:0]      cfg_line_length,

  // engine side
  output logic             write_request,
  output logic [2:0]       write_bank,
  output logic [8:0]       write_address,
  input  logic             write_grant,
  output logic             scan_done,
  output logic             line_end,
  input  logic             column_done,
  input  logic             line_drained,
  input  logic [4:0]       tuser_index,
  output logic [15:0]      tuser_value,
  output logic             window_busy,

  // bank ports, driven from the engine registers
  input  logic [7:0]       bank_en0,
  input  logic [7:0]       bank_we0,
  input  logic [7:0][8:0]  bank_addr0,
  input  logic [7:0]       bank_en1,
  input  logic [7:0][8:0]  bank_addr1,
  output logic [7:0][31:0] bank_rdata0,
  output logic [7:0][31:0] bank_rdata1,

  // self-test
  input  logic             bist_flush,
  input  logic             bist_busy,
  input  logic             bist_sel,
  input  logic             bist_en,
  input  logic             bist_we,
  input  logic [8:0]       bist_addr,
  input  logic             bist_wbit,
  input  logic             bist_check,
  input  logic             bist_ebit,
  input  logic             bist_clear,
  output logic [7:0]       bist_fail
);

  localparam logic [5:0] WINDOW_SCANS = 6'd32;

  logic        pending_valid;
  logic [31:0] pending_word;
  logic [6:0]  pending_index;
  logic        pending_last;
  logic [15:0] pending_tuser;

  logic        scan_open;
  logic [4:0]  scan_slot;
  logic [5:0]  space;
  logic        waiting_drain;
  logic        line_first;
  logic [15:0] line_length;
  logic [15:0] line_scans;
  logic [31:0] write_data;

  logic        start_scan;
  logic        finish_scan;
  logic        finish_line;
  logic        accept;

  // Hold one pending word
  assign accept = lin_valid && lin_ready;
  assign lin_ready = !bist_busy && (!pending_valid || write_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (bist_flush) begin
      pending_valid <= 1'b0;
    end else if (accept) begin
      pending_valid <= 1'b1;
    end else if (write_grant) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pending_word <= lin_word;
      pending_index <= lin_index;
      pending_last <= lin_last;
      pending_tuser <= lin_tuser;
    end
  end

  // Request the bank ports
  // The first word of a scan waits for a free scan slot, and a new line waits
  // until every column of the old one has issued its last read.
  assign write_request = pending_valid && !waiting_drain && (scan_open || space != 6'd0);
  assign write_bank = scan_slot[2:0];
  assign write_address = {scan_slot[4:3], pending_index};

  assign start_scan = write_grant && !scan_open;
  assign finish_scan = write_grant && pending_last;
  assign finish_line = finish_scan && line_length != 16'd0 && line_scans + 16'd1 == line_length;

  // Register the write data at the macro pins
  always_ff @(posedge clk) begin
    if (write_grant) begin
      write_data <= pending_word;
    end
  end

  // Track scans, slots and the line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_open <= 1'b0;
      scan_slot <= 5'd0;
      space <= WINDOW_SCANS;
      waiting_drain <= 1'b0;
      line_first <= 1'b1;
      line_length <= 16'd0;
      line_scans <= 16'd0;
      scan_done <= 1'b0;
      line_end <= 1'b0;
    end else if (bist_flush || line_drained) begin
      scan_open <= 1'b0;
      scan_slot <= 5'd0;
      space <= WINDOW_SCANS;
      waiting_drain <= 1'b0;
      line_first <= 1'b1;
      line_scans <= 16'd0;
      scan_done <= 1'b0;
      line_end <= 1'b0;
    end else begin
      scan_done <= finish_scan;
      line_end <= finish_line;
      space <= space - {5'd0, start_scan} + {5'd0, column_done};

      if (start_scan) begin
        scan_open <= 1'b1;
      end
      if (finish_scan) begin
        scan_open <= 1'b0;
        scan_slot <= scan_slot + 5'd1;
        line_scans <= line_scans + 16'd1;
      end
      if (finish_line) begin
        waiting_drain <= 1'b1;
      end

      // Latch the line length at the first scan of a line
      if (start_scan && line_first) begin
        line_first <= 1'b0;
        line_length <= cfg_line_length;
      end
    end
  end

  assign window_busy = pending_valid || scan_open;

  // Keep the encoder position of each scan
  logic [31:0][15:0] tuser_store;

  for (genvar slot = 0; slot < 32; slot++) begin : gen_tuser
    logic        entry_clk;
    logic [15:0] entry;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (start_scan && scan_slot == 5'(slot)),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= pending_tuser;
    end

    assign tuser_store[slot] = entry;
  end

  assign tuser_value = tuser_store[tuser_index];

  // Instantiate banks B0 to B7
  sram_512x32 u_bank0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .en0       (bank_en0[0]),
    .we0       (bank_we0[0]),
    .addr0     (bank_addr0[0]),
    .wdata0    (write_data),
    .rdata0    (bank_rdata0[0]),
    .en1       (bank_en1[0]),
    .addr1     (bank_addr1[0]),
    .rdata1    (bank_rdata1[0]),
    .bist_sel  (bist_sel),
    .bist_en   (bist_en),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit),
    .bist_check(bist_check),
    .bist_ebit (bist_ebit),
    .bist_clear(bist_clear),
    .bist_fail (bist_fail[0])
  );

  sram_512x32 u_bank1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .en0       (bank_en0[1]),
    .we0       (bank_we0[1]),
    .addr0     (bank_addr0[1]),
    .wdata0    (write_data),
    .rdata0    (bank_rdata0[1]),
    .en1       (bank_en1[1]),
    .addr1     (bank_addr1[1]),
    .rdata1    (bank_rdata1[1]),
    .bist_sel  (bist_sel),
    .bist_en   (bist_en),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit),
    .bist_check(bist_check),
    .bist_ebit (bist_ebit),
    .bist_clear(bist_clear),
    .bist_fail (bist_fail[1])
  );

  sram_512x32 u_bank2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .en0       (bank_en0[2]),
    .we0       (bank_we0[2]),
    .addr0     (bank_addr0[2]),
    .wdata0    (write_data),
    .rdata0    (bank_rdata0[2]),
    .en1       (bank_en1[2]),
    .addr1     (bank_addr1[2]),
    .rdata1    (bank_rdata1[2]),
    .bist_sel  (bist_sel),
    .bist_en   (bist_en),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit),
    .bist_check(bist_check),
    .bist_ebit (bist_ebit),
    .bist_clear(bist_clear),
    .bist_fail (bist_fail[2])
  );

  sram_512x32 u_bank3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .en0       (bank_en0[3]),
    .we0       (bank_we0[3]),
    .addr0     (bank_addr0[3]),
    .wdata0    (write_data),
    .rdata0    (bank_rdata0[3]),
    .en1       (bank_en1[3]),
    .addr1     (bank_addr1[3]),
    .rdata1    (bank_rdata1[3]),
    .bist_sel  (bist_sel),
    .bist_en   (bist_en),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit),
    .bist_check(bist_check),
    .bist_ebit (bist_ebit),
    .bist_clear(bist_clear),
    .bist_fail (bist_fail[3])
  );

  sram_512x32 u_bank4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .en0       (bank_en0[4]),
    .we0       (bank_we0[4]),
    .addr0     (bank_addr0[4]),
    .wdata0    (write_data),
    .rdata0    (bank_rdata0[4]),
    .en1       (bank_en1[4]),
    .addr1     (bank_addr1[4]),
    .rdata1    (bank_rdata1[4]),
    .bist_sel  (bist_sel),
    .bist_en   (bist_en),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit),
    .bist_check(bist_check),
    .bist_ebit (bist_ebit),
    .bist_clear(bist_clear),
    .bist_fail (bist_fail[4])
  );

  sram_512x32 u_bank5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .en0       (bank_en0[5]),
    .we0       (bank_we0[5]),
    .addr0     (bank_addr0[5]),
    .wdata0    (write_data),
    .rdata0    (bank_rdata0[5]),
    .en1       (bank_en1[5]),
    .addr1     (bank_addr1[5]),
    .rdata1    (bank_rdata1[5]),
    .bist_sel  (bist_sel),
    .bist_en   (bist_en),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit),
    .bist_check(bist_check),
    .bist_ebit (bist_ebit),
    .bist_clear(bist_clear),
    .bist_fail (bist_fail[5])
  );

  sram_512x32 u_bank6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .en0       (bank_en0[6]),
    .we0       (bank_we0[6]),
    .addr0     (bank_addr0[6]),
    .wdata0    (write_data),
    .rdata0    (bank_rdata0[6]),
    .en1       (bank_en1[6]),
    .addr1     (bank_addr1[6]),
    .rdata1    (bank_rdata1[6]),
    .bist_sel  (bist_sel),
    .bist_en   (bist_en),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit),
    .bist_check(bist_check),
    .bist_ebit (bist_ebit),
    .bist_clear(bist_clear),
    .bist_fail (bist_fail[6])
  );

  sram_512x32 u_bank7 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .en0       (bank_en0[7]),
    .we0       (bank_we0[7]),
    .addr0     (bank_addr0[7]),
    .wdata0    (write_data),
    .rdata0    (bank_rdata0[7]),
    .en1       (bank_en1[7]),
    .addr1     (bank_addr1[7]),
    .rdata1    (bank_rdata1[7]),
    .bist_sel  (bist_sel),
    .bist_en   (bist_en),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit),
    .bist_check(bist_check),
    .bist_ebit (bist_ebit),
    .bist_clear(bist_clear),
    .bist_fail (bist_fail[7])
  );

endmodule
