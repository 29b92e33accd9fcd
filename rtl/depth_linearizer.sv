// Depth linearizer

module depth_linearizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration
  input  logic [15:0] cfg_half_sep,
  input  logic [9:0]  cfg_depth_step,

  // capture buffer
  input  logic        buffer_valid,
  input  logic [10:0] buffer_length,
  input  logic [15:0] buffer_t0,
  input  logic [15:0] buffer_tuser,
  output logic        buffer_release,
  output logic        read_en,
  output logic [8:0]  read_addr0,
  output logic [8:0]  read_addr1,
  input  logic [31:0] read_data0,
  input  logic [31:0] read_data1,
  output logic        linearizer_active,

  // window writer
  output logic        lin_valid,
  input  logic        lin_ready,
  output logic [31:0] lin_word,
  output logic [6:0]  lin_index,
  output logic        lin_last,
  output logic [15:0] lin_tuser,

  // self-test
  input  logic        bist_flush
);

  localparam int FIFO_DEPTH = 4;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int CAPACITY = FIFO_DEPTH + 1;
  localparam int ROOT_STAGES = 19;
  localparam int PIPE_STAGES = ROOT_STAGES + 2;
  localparam int FLIGHT_STAGES = 3;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN,
    DRAIN
  } state_t;

  state_t                       state;
  logic                         start;
  logic                         scan_clk;
  logic [15:0]                  half_separation;
  logic [9:0]                   depth_step;
  logic [16:0]                  origin_offset;
  logic [9:0]                   last_index;

  logic [4:0]                   setup_count;
  logic                         setup_iterate;
  logic [15:0]                  step_wide;
  logic                         separation_bit;
  logic                         step_bit;
  logic [36:0]                  square_sum;
  logic [29:0]                  square_step;
  logic [20:0]                  square_stride;
  logic [36:0]                  sum_base;
  logic [36:0]                  sum_addend;
  logic [29:0]                  step_base;
  logic [29:0]                  step_addend;
  logic [7:0]                   depth;
  logic                         issue_head;
  logic                         step_sums;
  logic                         stride_load;
  logic                         stride_clk;

  logic                         pipe_clk;
  logic                         pipe_enable;
  logic [PIPE_STAGES-1:0]       pipe_valid;
  logic                         advance;
  logic [18:0]                  root;
  logic [19:0]                  arrival_sum;
  logic [19:0]                  arrival;
  logic [13:0]                  arrival_index;
  logic                         request_zero;
  logic                         request_odd;
  logic [5:0]                   request_fraction;
  logic [8:0]                   request_addr0;
  logic [8:0]                   request_addr1;
  logic                         request_even;
  logic                         request_go;
  logic                         issue_request;
  logic [7:0]                   exit_count;

  logic [FLIGHT_STAGES-1:0]     flight_valid;
  logic [FLIGHT_STAGES-1:0]     flight_zero;
  logic [FLIGHT_STAGES-1:0]     flight_odd;
  logic [FLIGHT_STAGES-1:0][5:0] flight_fraction;

  logic [11:0]                  sample_here;
  logic [11:0]                  sample_next;
  logic                         blend_valid;
  logic                         blend_zero;
  logic [5:0]                   blend_fraction;
  logic [11:0]                  blend_base;
  logic [12:0]                  blend_delta;
  logic                         scaled_valid;
  logic                         scaled_zero;
  logic [11:0]                  scaled_base;
  logic [18:0]                  scaled_product;
  logic [19:0]                  value_sum;
  logic                         value_valid;
  logic [15:0]                  depth_value;
  logic                         have_low;
  logic [15:0]                  low_value;

  logic [FIFO_DEPTH-1:0][31:0]  storage;
  logic [POINTER_BITS-1:0]      write_pointer;
  logic [POINTER_BITS-1:0]      read_pointer;
  logic [2:0]                   storage_count;
  logic                         fifo_write;
  logic                         load_output;
  logic                         word_sent;
  logic [2:0]                   words_reserved;
  logic [6:0]                   word_count;
  logic [19:0]                  unused_bits;

  // Latch the scan constants
  assign start = state == IDLE && buffer_valid;

  clock_gate u_gate_scan (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gclk       (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    half_separation <= cfg_half_sep;
    depth_step <= cfg_depth_step;
    origin_offset <= {1'b0, buffer_t0} - {1'b0, cfg_half_sep};
    last_index <= 10'(buffer_length - 11'd1);
    lin_tuser <= buffer_tuser;
  end

  // Sequence one scan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      setup_count <= 5'd0;
      depth <= 8'd0;
    end else if (bist_flush) begin
      state <= IDLE;
      setup_count <= 5'd0;
      depth <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
            setup_count <= 5'd0;
            depth <= 8'd0;
          end
        end
        SETUP: begin
          setup_count <= setup_count + 5'd1;
          if (setup_count[4]) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (issue_head) begin
            depth <= depth + 8'd1;
            if (depth == 8'd255) begin
              state <= DRAIN;
            end
          end
        end
        default: begin
          if (pipe_valid == '0 && words_reserved == 3'd0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign linearizer_active = state != IDLE;

  // Square the separation and the depth step
  // Shift-and-add over sixteen cycles gives S^2 and s^2, after which the
  // same adders step S^2 + (k s)^2 by (2k + 1) s^2 for each depth point.
  assign setup_iterate = state == SETUP && !setup_count[4];
  assign step_wide = {6'd0, depth_step};
  assign separation_bit = half_separation[4'd15 - setup_count[3:0]];
  assign step_bit = step_wide[4'd15 - setup_count[3:0]];

  assign sum_base = setup_iterate ? {square_sum[35:0], 1'b0} : square_sum;
  assign sum_addend = setup_iterate ? (separation_bit ? {21'd0, half_separation} : 37'd0) : {7'd0, square_step};
  assign step_base = setup_iterate ? {square_step[28:0], 1'b0} : square_step;
  assign step_addend = setup_iterate ? (step_bit ? {20'd0, depth_step} : 30'd0) : {9'd0, square_stride};

  assign issue_head = state == RUN && advance;

  // Stop stepping at depth 255, so that the root pipeline takes the same
  // radicand again while it drains and holds still.
  assign step_sums = setup_iterate || (issue_head && depth != 8'd255);
  assign stride_load = state == SETUP && setup_count[4];

  always_ff @(posedge clk) begin
    if (start) begin
      square_sum <= 37'd0;
      square_step <= 30'd0;
    end else if (step_sums) begin
      square_sum <= sum_base + sum_addend;
      square_step <= step_base + step_addend;
    end
  end

  // Keep the stride from the end of the setup
  clock_gate u_gate_stride (
    .clk        (clk),
    .enable     (stride_load),
    .test_enable(scan_en),
    .gclk       (stride_clk)
  );

  always_ff @(posedge stride_clk) begin
    square_stride <= {square_step[19:0], 1'b0};
  end

  // Hold or advance the address pipeline
  // The whole pipeline holds while its last stage waits for a word slot,
  // which a gated clock does without an enable on every register.
  assign request_even = !exit_count[0];
  assign request_go = !request_even || words_reserved < 3'(CAPACITY);
  assign issue_request = pipe_valid[PIPE_STAGES-1] && request_go;
  assign advance = !pipe_valid[PIPE_STAGES-1] || request_go;
  assign pipe_enable = advance && (state == RUN || pipe_valid != '0);

  clock_gate u_gate_pipe (
    .clk        (clk),
    .enable     (pipe_enable),
    .test_enable(scan_en),
    .gclk       (pipe_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else if (bist_flush) begin
      pipe_valid <= '0;
    end else if (advance) begin
      pipe_valid <= {pipe_valid[PIPE_STAGES-2:0], issue_head};
    end
  end

  linearizer_sqrt u_sqrt (
    .clk     (pipe_clk),
    .radicand(square_sum),
    .root    (root)
  );

  // Form the arrival n = t0 + root - S
  // The root never falls below S, so the arrival is never negative.
  assign arrival_sum = {1'b0, root} + {{3{origin_offset[16]}}, origin_offset};

  always_ff @(posedge pipe_clk) begin
    arrival <= arrival_sum;
  end

  // Split the arrival into sample index and fraction
  assign arrival_index = arrival[19:6];

  always_ff @(posedge pipe_clk) begin
    request_zero <= arrival_index >= {4'd0, last_index};
    request_odd <= arrival_index[0];
    request_fraction <= arrival[5:0];
    request_addr0 <= arrival_index[9:1];
    request_addr1 <= arrival_index[9:1] + {8'd0, arrival_index[0]};
  end

  // Read both ports of the capture buffer
  assign read_en = issue_request && !request_zero;
  assign read_addr0 = request_addr0;
  assign read_addr1 = request_addr1;
  assign buffer_release = issue_request && exit_count == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exit_count <= 8'd0;
      flight_valid <= '0;
    end else if (bist_flush) begin
      exit_count <= 8'd0;
      flight_valid <= '0;
    end else begin
      if (issue_request) begin
        exit_count <= exit_count + 8'd1;
      end
      flight_valid <= {flight_valid[FLIGHT_STAGES-2:0], issue_request};
    end
  end

  // Carry the half and fraction with each read
  // These load only with a read, as the read data does, so the blend stage,
  // the multiplier and the value adder hold still between depth points and at
  // points beyond the scan.
  always_ff @(posedge clk) begin
    flight_zero <= {flight_zero[FLIGHT_STAGES-2:0], request_zero};
    flight_odd[FLIGHT_STAGES-1:1] <= flight_odd[FLIGHT_STAGES-2:0];
    flight_fraction[FLIGHT_STAGES-1:1] <= flight_fraction[FLIGHT_STAGES-2:0];
    if (read_en) begin
      flight_odd[0] <= request_odd;
      flight_fraction[0] <= request_fraction;
    end
  end

  // Pick x[i] and x[i+1] from the two words
  // The halves hold sign-extended samples, so their top four bits are not read.
  assign sample_here = flight_odd[FLIGHT_STAGES-1] ? read_data0[27:16] : read_data0[11:0];
  assign sample_next = flight_odd[FLIGHT_STAGES-1] ? read_data1[11:0] : read_data1[27:16];

  // Interpolate in three stages
  assign value_sum = {{2{scaled_base[11]}}, scaled_base, 6'd0} + {scaled_product[18], scaled_product};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_valid <= 1'b0;
      scaled_valid <= 1'b0;
      value_valid <= 1'b0;
    end else if (bist_flush) begin
      blend_valid <= 1'b0;
      scaled_valid <= 1'b0;
      value_valid <= 1'b0;
    end else begin
      blend_valid <= flight_valid[FLIGHT_STAGES-1];
      scaled_valid <= blend_valid;
      value_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    blend_zero <= flight_zero[FLIGHT_STAGES-1];
    blend_fraction <= flight_fraction[FLIGHT_STAGES-1];
    blend_base <= sample_here;
    blend_delta <= {sample_next[11], sample_next} - {sample_here[11], sample_here};

    scaled_zero <= blend_zero;
    scaled_base <= blend_base;
    scaled_product <= $signed({1'b0, blend_fraction}) * $signed(blend_delta);

    depth_value <= scaled_zero ? 16'd0 : value_sum[17:2];
  end

  assign unused_bits = {read_data0[31:28], read_data0[15:12], read_data1[31:28], read_data1[15:12],
                        value_sum[19:18], value_sum[1:0]};

  // Pair depths into words
  assign fifo_write = value_valid && have_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_low <= 1'b0;
    end else if (bist_flush) begin
      have_low <= 1'b0;
    end else if (value_valid) begin
      have_low <= !have_low;
    end
  end

  always_ff @(posedge clk) begin
    if (value_valid && !have_low) begin
      low_value <= depth_value;
    end
  end

  // Queue words for the window writer
  // Every word is given a slot when its even depth leaves the address
  // pipeline, and the slot comes back when the window writer takes the word.
  // Four slots and the output register cover the ten cycles from the even
  // depth to the taken word, so the linearizer keeps its full rate. The depth
  // is a power of two, so that the pointers wrap by themselves.
  assign load_output = storage_count != 3'd0 && (!lin_valid || lin_ready);
  assign word_sent = lin_valid && lin_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      storage_count <= 3'd0;
      words_reserved <= 3'd0;
      word_count <= 7'd0;
      lin_valid <= 1'b0;
      lin_index <= 7'd0;
      lin_last <= 1'b0;
    end else if (bist_flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      storage_count <= 3'd0;
      words_reserved <= 3'd0;
      word_count <= 7'd0;
      lin_valid <= 1'b0;
      lin_index <= 7'd0;
      lin_last <= 1'b0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load_output) begin
        read_pointer <= read_pointer + 1'b1;
      end
      storage_count <= storage_count + {2'd0, fifo_write} - {2'd0, load_output};
      words_reserved <= words_reserved + {2'd0, issue_request && request_even} - {2'd0, word_sent};

      if (load_output) begin
        lin_valid <= 1'b1;
        lin_index <= word_count;
        lin_last <= word_count == 7'd127;
        word_count <= word_count + 7'd1;
      end else if (lin_ready) begin
        lin_valid <= 1'b0;
      end
    end
  end

  // Write each slot behind its own gate
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : gen_storage
    logic        entry_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (fifo_write && write_pointer == POINTER_BITS'(entry)),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {depth_value, low_value};
    end

    assign storage[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      lin_word <= storage[read_pointer];
    end
  end

endmodule
