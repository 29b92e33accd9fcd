// Pipelined integer square root

module linearizer_sqrt (
  input  logic        clk,
  input  logic [36:0] radicand,
  output logic [18:0] root
);

  localparam int STAGES = 19;
  localparam int STATE_BITS = 39;

  // Each stage state is {root, remainder, radicand bits still to come}. The
  // root grows by one bit, the remainder by one and the radicand shrinks by
  // two, so the state keeps its width.
  logic [STATE_BITS-1:0] stage_in [STAGES];
  logic [STATE_BITS-1:0] stage_next [STAGES];
  logic [STATE_BITS-1:0] stage_q [STAGES];

  assign stage_in[0] = {2'b00, radicand};

  for (genvar stage = 1; stage < STAGES; stage++) begin : gen_link
    assign stage_in[stage] = stage_q[stage-1];
  end

  for (genvar stage = 1; stage <= STAGES; stage++) begin : gen_stage
    localparam int REM_BITS = stage;
    localparam int RAD_BITS = 40 - 2 * stage;

    logic [REM_BITS-1:0] remainder;
    logic [1:0]          pair;
    logic [REM_BITS+1:0] widened;
    logic [REM_BITS+1:0] trial;
    logic [REM_BITS+2:0] difference;
    logic                fits;
    logic [REM_BITS:0]   remainder_next;

    // Split the state
    assign remainder = stage_in[stage-1][RAD_BITS +: REM_BITS];
    assign pair = stage_in[stage-1][RAD_BITS-1 -: 2];

    if (stage == 1) begin : gen_first
      assign trial = 3'b001;
    end else begin : gen_later
      assign trial = {1'b0, stage_in[stage-1][STATE_BITS-1 -: stage-1], 2'b01};
    end

    // Try the next root bit
    assign widened = {remainder, pair};
    assign difference = {1'b0, widened} - {1'b0, trial};
    assign fits = !difference[REM_BITS+2];
    assign remainder_next = fits ? difference[REM_BITS:0] : widened[REM_BITS:0];

    if (stage == 1) begin : gen_first_next
      assign stage_next[stage-1] = {fits, remainder_next, stage_in[stage-1][RAD_BITS-3:0]};
    end else if (stage == STAGES) begin : gen_last_next
      assign stage_next[stage-1] = {stage_in[stage-1][STATE_BITS-1 -: stage-1], fits, remainder_next};
    end else begin : gen_middle_next
      assign stage_next[stage-1] = {stage_in[stage-1][STATE_BITS-1 -: stage-1], fits, remainder_next,
                                    stage_in[stage-1][RAD_BITS-3:0]};
    end
  end

  // Register every stage
  always_ff @(posedge clk) begin
    for (int stage = 0; stage < STAGES; stage++) begin
      stage_q[stage] <= stage_next[stage];
    end
  end

  assign root = stage_q[STAGES-1][STATE_BITS-1 -: STAGES];

endmodule
