// Lateral-wave tracker

module lateral_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beats from the ingest
  input  logic         beat_valid,
  input  logic         beat_ready,
  input  logic [11:0]  beat_sample,
  input  logic [9:0]   beat_index,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_store,

  // configuration
  input  logic [127:0] beat_template,
  input  logic [9:0]   beat_gate_start,
  input  logic [7:0]   beat_gate_length,

  // self-test
  input  logic         bist_flush,

  // time origin and flags
  output logic         t0_update,
  output logic [15:0]  t0_value,
  output logic         err_peak,
  output logic         err_gate
);

  localparam int TAPS = 16;
  localparam int SKEW = TAPS - 1;

  typedef enum logic [2:0] {
    IDLE,
    SUM,
    MAGNITUDE,
    DIVIDE,
    FINISH
  } post_state_t;

  logic                          beat_take;
  logic                          shadow_clk;
  logic [TAPS-1:0][7:0]          taps;
  logic [10:0]                   gate_low;
  logic [11:0]                   gate_high;
  logic [7:0]                    gate_length;

  logic                          sample_valid;
  logic                          sample_end;
  logic                          sample_first;
  logic [11:0]                   sample;
  logic [9:0]                    sample_index;
  logic                          sample_searched;

  logic                          product_valid;
  logic                          product_end;
  logic                          product_first;
  logic                          product_searched;
  logic [9:0]                    product_position;
  logic [TAPS-1:0][19:0]         product;

  logic                          chain_clk;
  logic                          chain_valid;
  logic                          chain_end;
  logic                          chain_first;
  logic                          chain_searched;
  logic [9:0]                    chain_position;
  logic [TAPS-1:0][23:0]         chain;
  logic [23:0]                   correlation;
  logic                          better;
  logic                          new_peak;
  logic                          take_right;

  logic                          found;
  logic                          want_right;
  logic                          left_ok;
  logic                          right_ok;
  logic                          previous_searched;
  logic                          result_pending;
  logic [23:0]                   best;
  logic [23:0]                   left;
  logic [23:0]                   right;
  logic [23:0]                   previous;
  logic [9:0]                    peak_position;
  logic                          peak_clk;
  logic                          right_clk;

  post_state_t                   state;
  logic                          found_q;
  logic                          interior_q;
  logic [9:0]                    peak_q;
  logic [23:0]                   margin_left;
  logic [23:0]                   margin_right;
  logic [24:0]                   divisor_sum;
  logic [24:0]                   offset_difference;
  logic [23:0]                   offset_magnitude;
  logic                          offset_negative;
  logic                          divider_start;
  logic                          divider_done;
  logic [5:0]                    quotient;
  logic                          interpolate;
  logic [15:0]                   integer_t0;
  logic [15:0]                   interpolated_t0;
  logic                          result_load;
  logic                          sum_load;
  logic                          result_clk;
  logic                          sum_clk;

  assign beat_take = beat_valid && beat_ready;

  // Latch template and gate with the first beat
  assign gate_length = beat_gate_length[7] ? 8'd128 : beat_gate_length;

  clock_gate u_gate_shadow (
    .clk        (clk),
    .enable     (beat_take && beat_first),
    .test_enable(scan_en),
    .gclk       (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    taps <= beat_template;
    gate_low <= {1'b0, beat_gate_start} + 11'(SKEW);
    gate_high <= {2'b00, beat_gate_start} + 12'(SKEW) + {4'h0, gate_length};
  end

  // Register the sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_end <= 1'b0;
    end else if (bist_flush) begin
      sample_valid <= 1'b0;
      sample_end <= 1'b0;
    end else begin
      sample_valid <= beat_take && beat_store;
      sample_end <= beat_take && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      sample <= beat_sample;
      sample_index <= beat_index;
      sample_first <= beat_first;
    end
  end

  // Multiply by every tap
  // The correlation for position n leaves the chain with sample n + 15, so the
  // gate is compared with the sample index less the skew.
  assign sample_searched = {1'b0, sample_index} >= gate_low && {2'b00, sample_index} < gate_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_end <= 1'b0;
    end else if (bist_flush) begin
      product_valid <= 1'b0;
      product_end <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      product_end <= sample_end;
    end
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      product[tap] <= $signed(sample) * $signed(taps[tap]);
    end
    product_first <= sample_first;
    product_searched <= sample_valid && sample_searched;
    product_position <= sample_index - 10'(SKEW);
  end

  // Add along the transposed chain
  clock_gate u_gate_chain (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gclk       (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain[0] <= {{4{product[0][19]}}, product[0]};
    for (int tap = 1; tap < TAPS; tap++) begin
      chain[tap] <= chain[tap-1] + {{4{product[tap][19]}}, product[tap]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
      chain_end <= 1'b0;
    end else if (bist_flush) begin
      chain_valid <= 1'b0;
      chain_end <= 1'b0;
    end else begin
      chain_valid <= product_valid;
      chain_end <= product_end;
    end
  end

  always_ff @(posedge clk) begin
    chain_first <= product_first;
    chain_searched <= product_searched;
    chain_position <= product_position;
  end

  // Search for the peak
  // The result of a scan stays here until the post stage takes it. The next
  // scan cannot reach a searched position before that, because its capture
  // buffer is freed only after this scan has its time origin.
  assign correlation = chain[TAPS-1];
  assign better = !found || $signed(correlation) > $signed(best);
  assign new_peak = chain_valid && !chain_first && chain_searched && better;
  assign take_right = chain_valid && !chain_first && !new_peak && want_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      want_right <= 1'b0;
      left_ok <= 1'b0;
      right_ok <= 1'b0;
      previous_searched <= 1'b0;
      result_pending <= 1'b0;
    end else if (bist_flush) begin
      found <= 1'b0;
      want_right <= 1'b0;
      left_ok <= 1'b0;
      right_ok <= 1'b0;
      previous_searched <= 1'b0;
      result_pending <= 1'b0;
    end else begin
      if (chain_valid) begin
        previous_searched <= chain_searched;
      end
      if (chain_valid && chain_first) begin
        found <= 1'b0;
        want_right <= 1'b0;
      end else if (new_peak) begin
        found <= 1'b1;
        left_ok <= previous_searched;
        right_ok <= 1'b0;
        want_right <= 1'b1;
      end else if (take_right) begin
        right_ok <= chain_searched;
        want_right <= 1'b0;
      end
      if (chain_end) begin
        result_pending <= 1'b1;
      end else if (state == IDLE) begin
        result_pending <= 1'b0;
      end
    end
  end

  // Keep the peak and its neighbours
  // best keeps the free-running clock and an enable. Its own value decides
  // new_peak, so a gate in front of it forms a loop through the gate's latch
  // that the formal model of the tracker rejects.
  always_ff @(posedge clk) begin
    if (chain_valid) begin
      previous <= correlation;
    end
    if (new_peak) begin
      best <= correlation;
    end
  end

  // Both enables pass through the 24-bit compare of the correlation with best.
  clock_gate u_gate_peak (
    .clk        (clk),
    .enable     (new_peak),
    .test_enable(scan_en),
    .gclk       (peak_clk)
  );

  clock_gate u_gate_right (
    .clk        (clk),
    .enable     (take_right),
    .test_enable(scan_en),
    .gclk       (right_clk)
  );

  always_ff @(posedge peak_clk) begin
    left <= previous;
    peak_position <= chain_position;
  end

  always_ff @(posedge right_clk) begin
    right <= correlation;
  end

  // Interpolate the peak
  assign offset_magnitude = offset_difference[24] ? 24'(-offset_difference) : offset_difference[23:0];
  assign divider_start = state == MAGNITUDE;
  assign interpolate = interior_q && divisor_sum != 25'd0;
  assign integer_t0 = {peak_q, 6'd0};
  assign interpolated_t0 = offset_negative ? integer_t0 - {10'd0, quotient} : integer_t0 + {10'd0, quotient};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (bist_flush) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (result_pending) begin
            state <= SUM;
          end
        end
        SUM: begin
          state <= MAGNITUDE;
        end
        MAGNITUDE: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (divider_done) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Take the result of a scan
  assign result_load = state == IDLE && result_pending;
  assign sum_load = state == SUM;

  clock_gate u_gate_result (
    .clk        (clk),
    .enable     (result_load),
    .test_enable(scan_en),
    .gclk       (result_clk)
  );

  clock_gate u_gate_sum (
    .clk        (clk),
    .enable     (sum_load),
    .test_enable(scan_en),
    .gclk       (sum_clk)
  );

  always_ff @(posedge result_clk) begin
    found_q <= found;
    interior_q <= left_ok && right_ok;
    peak_q <= peak_position;
    margin_left <= best - left;
    margin_right <= best - right;
  end

  always_ff @(posedge sum_clk) begin
    divisor_sum <= {1'b0, margin_left} + {1'b0, margin_right};
    offset_difference <= {1'b0, margin_left} - {1'b0, margin_right};
  end

  always_ff @(posedge clk) begin
    if (state == MAGNITUDE) begin
      offset_negative <= offset_difference[24];
    end
  end

  tracker_divider u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (bist_flush),
    .start      (divider_start),
    .numerator  (offset_magnitude),
    .denominator(divisor_sum),
    .done       (divider_done),
    .quotient   (quotient)
  );

  // Publish the time origin
  // An empty gate keeps the previous value, which a self-test clears.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t0_update <= 1'b0;
      t0_value <= 16'd0;
      err_peak <= 1'b0;
      err_gate <= 1'b0;
    end else if (bist_flush) begin
      t0_update <= 1'b0;
      t0_value <= 16'd0;
      err_peak <= 1'b0;
      err_gate <= 1'b0;
    end else begin
      t0_update <= state == FINISH;
      err_gate <= state == FINISH && !found_q;
      err_peak <= state == FINISH && found_q && !interpolate;
      if (state == FINISH && found_q) begin
        t0_value <= interpolate ? interpolated_t0 : integer_t0;
      end
    end
  end

endmodule
