// Ping-pong capture buffer

module capture_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // beats from the ingest
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [11:0] beat_sample,
  input  logic [9:0]  beat_index,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic        beat_store,
  input  logic [15:0] beat_tuser,
  input  logic        ingest_active,

  // time origin from the tracker
  input  logic        t0_update,
  input  logic [15:0] t0_value,

  // linearizer
  output logic        buffer_valid,
  output logic [10:0] buffer_length,
  output logic [15:0] buffer_t0,
  output logic [15:0] buffer_tuser,
  input  logic        buffer_release,
  input  logic        read_en,
  input  logic [8:0]  read_addr0,
  input  logic [8:0]  read_addr1,
  output logic [31:0] read_data0,
  output logic [31:0] read_data1,
  input  logic        linearizer_active,

  // status
  output logic        front_active,

  // self-test
  input  logic        bist_flush,
  input  logic        bist_busy,
  input  logic        bist_sel,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_check,
  input  logic        bist_ebit,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  logic [1:0]        complete;
  logic [1:0]        timed;
  logic              fill_sel;
  logic              read_sel;
  logic              time_sel;

  logic              beat_take;
  logic [15:0]       sample_wide;
  logic [15:0]       pair_low;
  logic              write_now;
  logic [31:0]       write_word;

  logic [1:0]        port0_en;
  logic [1:0]        port0_we;
  logic [1:0][8:0]   port0_addr;
  logic [1:0]        port1_en;
  logic [31:0]       write_data;
  logic [8:0]        port1_addr;
  logic [1:0][31:0]  macro_rdata0;
  logic [1:0][31:0]  macro_rdata1;

  logic              read_stage1;
  logic              read_stage2;
  logic              read_buffer1;
  logic              read_buffer2;

  logic [1:0][15:0]  store_tuser;
  logic [1:0][10:0]  store_length;
  logic [1:0][15:0]  store_t0;

  // Accept beats into the filling buffer
  assign beat_ready = !complete[fill_sel];
  assign beat_take = beat_valid && beat_ready;

  // Pack two samples a word
  // An A-scan of odd length writes its last sample with a zero upper half.
  assign sample_wide = {{4{beat_sample[11]}}, beat_sample};
  assign write_now = beat_take && beat_store && (beat_index[0] || beat_last);
  assign write_word = beat_index[0] ? {sample_wide, pair_low} : {16'h0000, sample_wide};

  always_ff @(posedge clk) begin
    if (beat_take && beat_store && !beat_index[0]) begin
      pair_low <= sample_wide;
    end
  end

  // Track the buffer states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 2'b00;
      timed <= 2'b00;
      fill_sel <= 1'b0;
      read_sel <= 1'b0;
      time_sel <= 1'b0;
    end else if (bist_flush) begin
      complete <= 2'b00;
      timed <= 2'b00;
      fill_sel <= 1'b0;
      read_sel <= 1'b0;
      time_sel <= 1'b0;
    end else begin
      if (beat_take && beat_last) begin
        complete[fill_sel] <= 1'b1;
        fill_sel <= !fill_sel;
      end
      if (t0_update) begin
        timed[time_sel] <= 1'b1;
        time_sel <= !time_sel;
      end
      if (buffer_release) begin
        complete[read_sel] <= 1'b0;
        timed[read_sel] <= 1'b0;
        read_sel <= !read_sel;
      end
    end
  end

  // Hand the oldest timed buffer to the linearizer
  assign buffer_valid = complete[read_sel] && timed[read_sel];
  assign buffer_length = store_length[read_sel];
  assign buffer_t0 = store_t0[read_sel];
  assign buffer_tuser = store_tuser[read_sel];

  // Keep the metadata of each buffer
  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_metadata
    logic        tuser_clk;
    logic        length_clk;
    logic        t0_clk;
    logic [15:0] tuser;
    logic [10:0] length;
    logic [15:0] t0;

    clock_gate u_gate_tuser (
      .clk        (clk),
      .enable     (beat_take && beat_first && fill_sel == 1'(buffer)),
      .test_enable(scan_en),
      .gclk       (tuser_clk)
    );

    clock_gate u_gate_length (
      .clk        (clk),
      .enable     (beat_take && beat_last && fill_sel == 1'(buffer)),
      .test_enable(scan_en),
      .gclk       (length_clk)
    );

    clock_gate u_gate_t0 (
      .clk        (clk),
      .enable     (t0_update && time_sel == 1'(buffer)),
      .test_enable(scan_en),
      .gclk       (t0_clk)
    );

    always_ff @(posedge tuser_clk) begin
      tuser <= beat_tuser;
    end

    always_ff @(posedge length_clk) begin
      length <= {1'b0, beat_index} + 11'd1;
    end

    always_ff @(posedge t0_clk) begin
      t0 <= t0_value;
    end

    assign store_tuser[buffer] = tuser;
    assign store_length[buffer] = length;
    assign store_t0[buffer] = t0;
  end

  // Register the macro pins
  // Port 0 of a buffer is written by the ingest while it fills and read by the
  // linearizer once it is complete, so the two never meet on one buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_en <= 2'b00;
      port0_we <= 2'b00;
      port1_en <= 2'b00;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else if (bist_flush) begin
      port0_en <= 2'b00;
      port0_we <= 2'b00;
      port1_en <= 2'b00;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        port0_en[buffer] <= (write_now && fill_sel == 1'(buffer)) || (read_en && read_sel == 1'(buffer));
        port0_we[buffer] <= write_now && fill_sel == 1'(buffer);
        port1_en[buffer] <= read_en && read_sel == 1'(buffer);
      end
      read_stage1 <= read_en;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (write_now && fill_sel == 1'(buffer)) begin
        port0_addr[buffer] <= beat_index[9:1];
      end else if (read_en && read_sel == 1'(buffer)) begin
        port0_addr[buffer] <= read_addr0;
      end
    end
    if (write_now) begin
      write_data <= write_word;
    end
    if (read_en) begin
      port1_addr <= read_addr1;
      read_buffer1 <= read_sel;
    end
    read_buffer2 <= read_buffer1;
  end

  // Capture the read data
  // The macro drives its data from the falling edge until just after the next
  // rising edge. Keep nothing but the buffer select ahead of these registers.
  always_ff @(posedge clk) begin
    if (read_stage2) begin
      read_data0 <= macro_rdata0[read_buffer2];
      read_data1 <= macro_rdata1[read_buffer2];
    end
  end

  // Place the capture macros C0 and C1
  sram_512x32 u_ram0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .en0       (port0_en[0] && !bist_busy),
    .we0       (port0_we[0]),
    .addr0     (port0_addr[0]),
    .wdata0    (write_data),
    .rdata0    (macro_rdata0[0]),
    .en1       (port1_en[0] && !bist_busy),
    .addr1     (port1_addr),
    .rdata1    (macro_rdata1[0]),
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

  sram_512x32 u_ram1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .en0       (port0_en[1] && !bist_busy),
    .we0       (port0_we[1]),
    .addr0     (port0_addr[1]),
    .wdata0    (write_data),
    .rdata0    (macro_rdata0[1]),
    .en1       (port1_en[1] && !bist_busy),
    .addr1     (port1_addr),
    .rdata1    (macro_rdata1[1]),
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

  // Report activity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_active <= 1'b0;
    end else begin
      front_active <= ingest_active || complete != 2'b00 || linearizer_active;
    end
  end

endmodule
