// March C- self-test controller

module mbist_controller (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       mbist_start,

  output logic       bist_flush,
  output logic       bist_busy,
  output logic       bist_sel,
  output logic       bist_en,
  output logic       bist_we,
  output logic [8:0] bist_addr,
  output logic       bist_wbit,
  output logic       bist_check,
  output logic       bist_ebit,
  output logic       bist_clear,
  input  logic [9:0] bist_fail,

  output logic       mbist_busy,
  output logic       mbist_done,
  output logic [9:0] mbist_fail_bits,
  output logic       mbist_fail
);

  localparam logic [8:0] TOP_ADDRESS = 9'd511;

  // Drain for three cycles, because the compare of the last read reaches the sticky
  // bits two edges after the macros return its data. Keep the sum of both counts even,
  // so that a test still takes 5,129 cycles. Register writes land only on every other
  // core edge, so a test of even length would move the edge on which software that
  // times a write against the end of a test sees it land.
  localparam int SETTLE_CYCLES = 3;
  localparam int DRAIN_CYCLES  = 3;

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    MARCH,
    DRAIN
  } phase_t;

  phase_t     phase_q;
  logic [1:0] count_q;
  logic [2:0] element_q;

  logic       bist_flush_q;
  logic       bist_busy_q;
  logic       bist_sel_q;
  logic       bist_en_q;
  logic       bist_we_q;
  logic [8:0] bist_addr_q;
  logic       bist_wbit_q;
  logic       bist_read_q;
  logic       bist_check_q;
  logic       bist_ebit_q;
  logic       bist_clear_q;
  logic       mbist_done_q;
  logic [9:0] fail_bits_q;
  logic       mbist_fail_q;

  logic       start;
  logic       has_read;
  logic       has_write;
  logic       read_bit;
  logic       descending;
  logic       last_address;
  logic       pair_open;
  logic [2:0] next_element;
  logic       next_has_read;
  logic       next_write_bit;
  logic       next_descending;

  // Describe the element on the bus
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign has_read     = element_q != 3'd0;
  assign has_write    = element_q != 3'd5;
  assign read_bit     = (element_q == 3'd2) || (element_q == 3'd4);
  assign descending   = (element_q == 3'd3) || (element_q == 3'd4);
  assign last_address = descending ? (bist_addr_q == 9'd0) : (bist_addr_q == TOP_ADDRESS);

  // Write follows the read of a read-write pair at the same address
  assign pair_open = has_read && has_write && !bist_we_q;

  // Describe the element that follows
  assign next_element    = element_q + 3'd1;
  assign next_has_read   = next_element != 3'd0;
  assign next_write_bit  = (next_element == 3'd1) || (next_element == 3'd3);
  assign next_descending = (next_element == 3'd3) || (next_element == 3'd4);

  assign start = mbist_start && (phase_q == IDLE);

  // Sequence the test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q      <= IDLE;
      count_q      <= 2'd0;
      element_q    <= 3'd0;
      bist_flush_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_busy_q  <= 1'b0;
      bist_sel_q   <= 1'b0;
      bist_en_q    <= 1'b0;
      bist_we_q    <= 1'b0;
      bist_addr_q  <= 9'd0;
      bist_wbit_q  <= 1'b0;
      mbist_done_q <= 1'b0;
      mbist_fail_q <= 1'b0;
    end else begin
      bist_flush_q <= start;
      bist_clear_q <= start;

      case (phase_q)
        IDLE: begin
          if (start) begin
            phase_q      <= SETTLE;
            count_q      <= 2'(SETTLE_CYCLES - 1);
            bist_busy_q  <= 1'b1;
            bist_sel_q   <= 1'b1;
            mbist_done_q <= 1'b0;
            mbist_fail_q <= 1'b0;
          end
        end

        SETTLE: begin
          count_q <= count_q - 2'd1;
          if (count_q == 2'd0) begin
            phase_q     <= MARCH;
            element_q   <= 3'd0;
            bist_en_q   <= 1'b1;
            bist_we_q   <= 1'b1;
            bist_addr_q <= 9'd0;
            bist_wbit_q <= 1'b0;
          end
        end

        MARCH: begin
          if (pair_open) begin
            bist_we_q <= 1'b1;
          end else if (!last_address) begin
            bist_we_q   <= !has_read;
            bist_addr_q <= descending ? bist_addr_q - 9'd1 : bist_addr_q + 9'd1;
          end else if (element_q == 3'd5) begin
            phase_q   <= DRAIN;
            count_q   <= 2'(DRAIN_CYCLES - 1);
            bist_en_q <= 1'b0;
            bist_we_q <= 1'b0;
          end else begin
            element_q   <= next_element;
            bist_we_q   <= !next_has_read;
            bist_addr_q <= next_descending ? TOP_ADDRESS : 9'd0;
            bist_wbit_q <= next_write_bit;
          end
        end

        DRAIN: begin
          count_q <= count_q - 2'd1;
          if (count_q == 2'd0) begin
            phase_q      <= IDLE;
            bist_busy_q  <= 1'b0;
            bist_sel_q   <= 1'b0;
            mbist_done_q <= 1'b1;
            mbist_fail_q <= |bist_fail;
          end
        end

        default: begin
          phase_q <= IDLE;
        end
      endcase
    end
  end

  // Check each read over the two cycles that follow it
  // The expected bit comes with the read data, which the checkers reduce to byte
  // flags at the edge after. The check strobe follows the flags a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_q  <= 1'b0;
      bist_check_q <= 1'b0;
      bist_ebit_q  <= 1'b0;
    end else begin
      bist_read_q  <= bist_en_q && !bist_we_q;
      bist_check_q <= bist_read_q;
      bist_ebit_q  <= read_bit;
    end
  end

  // Collect the sticky fail bits of the checkers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_bits_q <= 10'd0;
    end else if (start) begin
      fail_bits_q <= 10'd0;
    end else if ((phase_q == MARCH) || (phase_q == DRAIN)) begin
      fail_bits_q <= bist_fail;
    end
  end

  assign bist_flush      = bist_flush_q;
  assign bist_busy       = bist_busy_q;
  assign bist_sel        = bist_sel_q;
  assign bist_en         = bist_en_q;
  assign bist_we         = bist_we_q;
  assign bist_addr       = bist_addr_q;
  assign bist_wbit       = bist_wbit_q;
  assign bist_check      = bist_check_q;
  assign bist_ebit       = bist_ebit_q;
  assign bist_clear      = bist_clear_q;
  assign mbist_busy      = bist_busy_q;
  assign mbist_done      = mbist_done_q;
  assign mbist_fail_bits = fail_bits_q;
  assign mbist_fail      = mbist_fail_q;

endmodule
