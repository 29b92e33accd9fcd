// Word count of the linearizer against its state

module linearizer_words_check (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [1:0]  state,
  input logic [7:0]  depth,
  input logic [20:0] pipe_valid,
  input logic [7:0]  exit_count,
  input logic [2:0]  flight_valid,
  input logic        blend_valid,
  input logic        scaled_valid,
  input logic        value_valid,
  input logic        have_low,
  input logic [2:0]  storage_count,
  input logic [2:0]  words_reserved,
  input logic [6:0]  word_count,
  input logic        lin_valid,
  input logic [6:0]  lin_index,
  input logic        lin_last
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] SETUP = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  logic started = 1'b0;
  logic [7:0] in_pipe;
  logic [6:0] even_issued;
  logic [6:0] words_taken;
  logic [2:0] forming;
  logic [7:0] paired;

  // Start in reset, in functional mode
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!scan_en);
  end

  // Count the depths in the address pipeline
  always_comb begin
    in_pipe = 8'd0;
    for (int stage = 0; stage < 21; stage++) begin
      in_pipe = in_pipe + {7'd0, pipe_valid[stage]};
    end
  end

  // Count the words whose even depth has left the address pipeline and whose
  // odd depth has not yet reached the pairing register
  always_comb begin
    logic [5:0] stage_valid;
    logic [7:0] newer;
    logic [7:0] stage_depth;
    stage_valid = {value_valid, scaled_valid, blend_valid, flight_valid};
    newer = 8'd0;
    forming = {2'd0, have_low};
    for (int stage = 0; stage < 6; stage++) begin
      if (stage_valid[stage]) begin
        stage_depth = exit_count - 8'd1 - newer;
        if (!stage_depth[0]) begin
          forming = forming + 3'd1;
        end
        newer = newer + 8'd1;
      end
    end
    paired = exit_count - newer;
  end

  assign even_issued = exit_count[7:1] + {6'd0, exit_count[0]};
  assign words_taken = word_count - {6'd0, lin_valid};

  always_comb begin
    if (rst_n) begin
      // Check the output word against the count
      if (lin_valid) begin
        assert (lin_index == word_count - 7'd1);
        assert (lin_last == (lin_index == 7'd127));
      end

      // Check the word slots against the issued even depths
      assert (7'(words_taken + {4'd0, words_reserved}) == even_issued);
      assert (words_reserved <= 3'd5);
      assert (have_low == paired[0]);
      assert (storage_count <= 3'd4);
      assert ({1'b0, words_reserved} == {1'b0, storage_count} + {3'd0, lin_valid} + {1'b0, forming});

      // Check the pipeline against the depth count
      if (state == RUN) begin
        assert (depth == exit_count + in_pipe);
      end
      if (state == DRAIN) begin
        assert (depth == 8'd0 && exit_count + in_pipe == 8'd0);
      end

      // Check that an idle linearizer holds no word of a scan
      if (state == IDLE || state == SETUP) begin
        assert (depth == 8'd0 && exit_count == 8'd0 && pipe_valid == 21'd0 && words_reserved == 3'd0);
        assert (flight_valid == 3'd0 && !blend_valid && !scaled_valid && !value_valid && !have_low);
        assert (storage_count == 3'd0 && !lin_valid && word_count == 7'd0);
      end
    end
  end

endmodule

bind depth_linearizer linearizer_words_check u_words_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .state         (state),
  .depth         (depth),
  .pipe_valid    (pipe_valid),
  .exit_count    (exit_count),
  .flight_valid  (flight_valid),
  .blend_valid   (blend_valid),
  .scaled_valid  (scaled_valid),
  .value_valid   (value_valid),
  .have_low      (have_low),
  .storage_count (storage_count),
  .words_reserved(words_reserved),
  .word_count    (word_count),
  .lin_valid     (lin_valid),
  .lin_index     (lin_index),
  .lin_last      (lin_last)
);
