// Bank port read unit

module das_read_unit #(
  parameter bit WRITE_PORT = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // issue of one pixel k, depth_term = 2k + 3
  input  logic               issue,
  input  logic               first,
  input  logic [8:0]         depth_term,
  input  logic [7:0]         first_offset,
  input  logic [3:0]         first_weight,
  input  logic [1:0]         first_slot,
  input  logic [3:0]         lane_weight,
  input  logic [1:0]         lane_slot,

  // window write, port 0 only
  input  logic               write_here,
  input  logic [8:0]         write_address,

  // macro port
  output logic               mem_en,
  output logic [8:0]         mem_addr,
  input  logic [31:0]        mem_rdata,

  // weighted sample, one cycle after the face register
  input  logic               product_load,
  output logic signed [19:0] product
);

  // Step the hyperbola
  // target is q = round(sqrt(k^2 + a^2)) for the pixel about to issue. With
  // the residual r = k^2 + a^2 - q^2, decision holds r + 2k - q and slope
  // holds 2k - 2q + 1, so q steps when decision is not negative and each
  // step is one add. The first issue loads the values for k = 1 directly.
  logic [8:0]         target;
  logic signed [10:0] decision;
  logic signed [10:0] slope;
  logic [8:0]         target_next;
  logic signed [10:0] decision_next;
  logic signed [10:0] slope_next;
  logic               step;
  logic signed [10:0] first_decision;
  logic signed [10:0] first_slope;
  logic               stepper_clk;

  assign step = !decision[10];
  assign first_decision = 11'sd3 - $signed({3'b000, first_offset});
  assign first_slope = 11'sd3 - $signed({2'b00, first_offset, 1'b0});

  always_comb begin
    if (first) begin
      target_next = (first_offset == 8'd0) ? 9'd1 : {1'b0, first_offset};
      decision_next = (first_offset == 8'd0) ? 11'sd1 : first_decision;
      slope_next = (first_offset == 8'd0) ? 11'sd1 : first_slope;
    end else if (step) begin
      target_next = target + 9'd1;
      decision_next = decision + slope;
      slope_next = slope;
    end else begin
      target_next = target;
      decision_next = decision + $signed({2'b00, depth_term});
      slope_next = slope + 11'sd2;
    end
  end

  clock_gate u_stepper_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gclk       (stepper_clk)
  );

  always_ff @(posedge stepper_clk) begin
    target <= target_next;
    decision <= decision_next;
    slope <= slope_next;
  end

  // Select the word of this pixel
  // A lane past depth 255 or with weight 0 reads nothing and adds 0.
  logic [3:0] weight_now;
  logic       half_now;
  logic [8:0] address_now;
  logic       live;

  always_comb begin
    if (first) begin
      weight_now = first_weight;
      half_now = first_offset[0];
      address_now = {first_slot, first_offset[7:1]};
      live = first_weight != 4'd0;
    end else begin
      weight_now = lane_weight;
      half_now = target[0];
      address_now = {lane_slot, target[7:1]};
      live = lane_weight != 4'd0 && !target[8];
    end
  end

  // Drive the macro pins from registers
  logic read_now;
  logic write_now;
  logic reading;

  assign read_now = issue && live;
  assign write_now = WRITE_PORT && write_here;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      reading <= 1'b0;
    end else begin
      mem_en <= read_now || write_now;
      reading <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= write_now ? write_address : address_now;
  end

  // Carry the weight and half-word with the pixel
  // The first stage loads only with a read, so the multiplier inputs hold
  // still through stall cycles and muted lanes. live_face marks a pixel that
  // read its sample, and any other pixel gets a zero product.
  logic [3:0] weight_pins;
  logic [3:0] weight_read;
  logic [3:0] weight_face;
  logic       half_pins;
  logic       half_read;
  logic       half_face;
  logic       live_face;

  always_ff @(posedge clk) begin
    if (read_now) begin
      weight_pins <= weight_now;
      half_pins <= half_now;
    end
    weight_read <= weight_pins;
    half_read <= half_pins;
    weight_face <= weight_read;
    half_face <= half_read;
  end

  // Capture the macro output
  // The macro output is valid only from the falling edge after a read to the
  // next rising edge, so the register is clocked only in the cycle after a
  // read and nothing else stands in that half-cycle path.
  logic        capture;
  logic        face_clk;
  logic [31:0] face;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      live_face <= 1'b0;
    end else begin
      capture <= reading;
      live_face <= capture;
    end
  end

  clock_gate u_face_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gclk       (face_clk)
  );

  always_ff @(posedge face_clk) begin
    face <= mem_rdata;
  end

  // Select the half-word and apply the weight
  logic signed [15:0] sample;
  logic signed [19:0] weighted;
  logic               product_clk;

  assign sample = half_face ? face[31:16] : face[15:0];
  assign weighted = sample * $signed({1'b0, weight_face});

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (product_load),
    .test_enable(scan_en),
    .gclk       (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (live_face) begin
      product <= weighted;
    end else begin
      product <= 20'sd0;
    end
  end

endmodule
