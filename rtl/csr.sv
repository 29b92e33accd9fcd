// Register file

module csr
  import saft_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req_toggle,
  input  logic         req_write,
  input  logic [9:0]   req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_wstrb,
  input  logic         req_waiting,
  output logic         ack_done,
  output logic         ack_steady,
  output logic [31:0]  ack_rdata,

  output logic         cfg_enable,
  output logic [9:0]   cfg_gate_start,
  output logic [7:0]   cfg_gate_length,
  output logic [127:0] cfg_template,
  output logic [15:0]  cfg_half_sep,
  output logic [9:0]   cfg_depth_step,
  output logic [15:0]  cfg_line_length,
  output logic [191:0] cfg_lane,

  input  logic         err_overlong,
  input  logic         err_held,
  input  logic         err_peak,
  input  logic         err_gate,
  input  logic         t0_update,
  input  logic [15:0]  t0_value,
  input  logic         stat_scan_pulse,
  input  logic         stat_column_pulse,
  input  logic         front_active,
  input  logic         back_active,

  output logic         mbist_start,
  input  logic         mbist_busy,
  input  logic         mbist_done,
  input  logic [9:0]   mbist_fail_bits
);

  localparam int CONFIG_WORDS = 8 + LANE_WORDS;

  // Word address of configuration word k
  // GATE, HALF_SEPARATION, DEPTH_STEP and LINE_LENGTH come first, then TEMPLATE0 to 3 and LANE0 to 15.
  function automatic logic [9:0] config_address(int k);
    if (k < 4) begin
      return 10'(ADDR_GATE[11:2] + 10'(k));
    end else if (k < 8) begin
      return 10'(ADDR_TEMPLATE0[11:2] + 10'(k - 4));
    end else begin
      return 10'(ADDR_LANE0[11:2] + 10'(k - 8));
    end
  endfunction

  // Writable bits of configuration word k
  function automatic logic [31:0] config_mask(int k);
    if (k == 0) begin
      return 32'h00FF_03FF;
    end else if (k == 2) begin
      return 32'h0000_03FF;
    end else if (k < 4) begin
      return 32'h0000_FFFF;
    end else if (k < 8) begin
      return 32'hFFFF_FFFF;
    end else begin
      return 32'h0000_0FFF;
    end
  endfunction

  logic                         req_seen_q;
  logic                         access;
  logic                         write_access;
  logic                         read_access;
  logic                         ctrl_enable_q;
  logic                         mbist_start_q;
  logic [3:0]                   error_q;
  logic [15:0]                  time_origin_q;
  logic [15:0]                  scan_count_q;
  logic [15:0]                  column_count_q;
  logic [31:0]                  read_value;
  logic [31:0]                  rdata_q;
  logic                         rdata_clk;
  logic [1:0]                   answered_q;
  logic [31:0]                  answer_word_q;
  logic [31:0]                  answer_last_q;
  logic                         answer_clk;
  logic [CONFIG_WORDS-1:0][31:0] config_word;

  // Take each request in the first core cycle after its toggle
  // The copy of the request toggle is also the acknowledge, and only the core reset clears it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen_q <= 1'b0;
    end else begin
      req_seen_q <= req_toggle;
    end
  end

  assign access       = req_toggle != req_seen_q;
  assign write_access = access && req_write;
  assign read_access  = access && !req_write;

  // Configuration words, one clock gate per written byte
  for (genvar word = 0; word < CONFIG_WORDS; word++) begin : g_config
    for (genvar lane = 0; lane < 4; lane++) begin : g_byte
      localparam logic [7:0] MASK = 8'(config_mask(word) >> (8 * lane));

      if (MASK == 8'd0) begin : g_unused
        assign config_word[word][8 * lane +: 8] = 8'd0;
      end else begin : g_used
        logic enable;
        logic gclk;

        assign enable = write_access && (req_addr == config_address(word)) && req_wstrb[lane];

        clock_gate u_gate (
          .clk         (clk),
          .enable      (enable),
          .test_enable (scan_en),
          .gclk        (gclk)
        );

        for (genvar index = 0; index < 8; index++) begin : g_bit
          if (MASK[index]) begin : g_flop
            logic value_q;

            always_ff @(posedge gclk or negedge rst_n) begin
              if (!rst_n) begin
                value_q <= 1'b0;
              end else begin
                value_q <= req_wdata[8 * lane + index];
              end
            end

            assign config_word[word][8 * lane + index] = value_q;
          end else begin : g_zero
            assign config_word[word][8 * lane + index] = 1'b0;
          end
        end
      end
    end
  end

  // Control and command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable_q <= 1'b0;
      mbist_start_q <= 1'b0;
    end else begin
      if (write_access && (req_addr == ADDR_CTRL[11:2]) && req_wstrb[0]) begin
        ctrl_enable_q <= req_wdata[0];
      end
      mbist_start_q <= write_access && (req_addr == ADDR_COMMAND[11:2]) && req_wstrb[0] && req_wdata[0];
    end
  end

  // Sticky errors, write 1 to clear
  // A new error in the cycle of the clearing write is kept, to avoid losing it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= 4'd0;
    end else begin
      if (write_access && (req_addr == ADDR_ERROR[11:2]) && req_wstrb[0]) begin
        error_q <= (error_q & ~req_wdata[3:0]) | {err_held, err_gate, err_peak, err_overlong};
      end else begin
        error_q <= error_q | {err_held, err_gate, err_peak, err_overlong};
      end
    end
  end

  // Time origin and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_origin_q  <= 16'd0;
      scan_count_q   <= 16'd0;
      column_count_q <= 16'd0;
    end else begin
      if (t0_update) begin
        time_origin_q <= t0_value;
      end
      if (stat_scan_pulse) begin
        scan_count_q <= scan_count_q + 16'd1;
      end
      if (stat_column_pulse) begin
        column_count_q <= column_count_q + 16'd1;
      end
    end
  end

  // Select the read data
  always_comb begin
    read_value = 32'd0;
    if (req_addr[9:2] == ADDR_TEMPLATE0[11:4]) begin
      read_value = config_word[4 + 32'(req_addr[1:0])];
    end else if (req_addr[9:4] == ADDR_LANE0[11:6]) begin
      read_value = config_word[8 + 32'(req_addr[3:0])];
    end else begin
      case (req_addr)
        ADDR_ID[11:2]:              read_value = ID_VALUE;
        ADDR_CTRL[11:2]:            read_value = {31'd0, ctrl_enable_q};
        ADDR_STATUS[11:2]:          read_value = {29'd0, front_active || back_active, mbist_done, mbist_busy};
        ADDR_ERROR[11:2]:           read_value = {28'd0, error_q};
        ADDR_GATE[11:2]:            read_value = config_word[0];
        ADDR_HALF_SEPARATION[11:2]: read_value = config_word[1];
        ADDR_DEPTH_STEP[11:2]:      read_value = config_word[2];
        ADDR_LINE_LENGTH[11:2]:     read_value = config_word[3];
        ADDR_MBIST_STATUS[11:2]:    read_value = {14'd0, mbist_busy, mbist_done, 6'd0, mbist_fail_bits};
        ADDR_TIME_ORIGIN[11:2]:     read_value = {16'd0, time_origin_q};
        ADDR_SCAN_COUNT[11:2]:      read_value = {16'd0, scan_count_q};
        ADDR_COLUMN_COUNT[11:2]:    read_value = {16'd0, column_count_q};
        default:                    read_value = 32'd0;
      endcase
    end
  end

  // Hold the read data for the slave
  // It is reset so that a read caught by a core reset returns 0.
  clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (read_access),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= 32'd0;
    end else begin
      rdata_q <= read_value;
    end
  end

  // Sample the answer for the slave at two clk edges
  // The core reset clears the toggles and the read word at no fixed time against an
  // axil_clk edge, and a register that sampled them there could hold part of the clear.
  // These samples have no reset, and the slave takes the answer only once two in a row agree.
  always_ff @(posedge clk) begin
    answered_q <= {answered_q[0], req_toggle == req_seen_q};
  end

  clock_gate u_gate_answer (
    .clk         (clk),
    .enable      (req_waiting),
    .test_enable (scan_en),
    .gclk        (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_word_q <= rdata_q;
    answer_last_q <= answer_word_q;
  end

  assign ack_done   = &answered_q;
  assign ack_steady = answer_word_q == answer_last_q;
  assign ack_rdata  = answer_word_q;

  assign mbist_start = mbist_start_q;

  assign cfg_enable      = ctrl_enable_q;
  assign cfg_gate_start  = config_word[0][9:0];
  assign cfg_gate_length = config_word[0][23:16];
  assign cfg_half_sep    = config_word[1][15:0];
  assign cfg_depth_step  = config_word[2][9:0];
  assign cfg_line_length = config_word[3][15:0];

  for (genvar tap = 0; tap < 4 * TEMPLATE_WORDS; tap++) begin : g_template
    assign cfg_template[8 * tap +: 8] = config_word[4 + tap / 4][8 * (tap % 4) +: 8];
  end

  for (genvar lane = 0; lane < LANE_WORDS; lane++) begin : g_lane
    assign cfg_lane[12 * lane +: 12] = config_word[8 + lane][11:0];
  end

endmodule
