// Serial divider for the peak offset

module tracker_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        start,
  input  logic [23:0] numerator,
  input  logic [24:0] denominator,
  output logic        done,
  output logic [5:0]  quotient
);

  logic        running;
  logic [2:0]  step;
  logic [24:0] remainder;
  logic [24:0] divisor;
  logic [25:0] shifted;
  logic [25:0] difference;
  logic        fits;
  logic        divisor_clk;

  // Compare the remainder, doubled after the first step
  // The numerator never exceeds the denominator, so six steps give the whole
  // quotient floor(32 numerator / denominator), and the shifted remainder
  // stays below twice the divisor.
  assign shifted = (step == 3'd0) ? {1'b0, remainder} : {remainder, 1'b0};
  assign difference = shifted - {1'b0, divisor};
  assign fits = !difference[25];

  // Count the steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 3'd0;
      done <= 1'b0;
    end else if (flush) begin
      running <= 1'b0;
      step <= 3'd0;
      done <= 1'b0;
    end else begin
      done <= running && step == 3'd5;
      if (start) begin
        running <= 1'b1;
        step <= 3'd0;
      end else if (running) begin
        step <= step + 3'd1;
        if (step == 3'd5) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Keep the divisor
  clock_gate u_gate_divisor (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gclk       (divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor <= denominator;
  end

  // Update remainder and quotient
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {1'b0, numerator};
    end else if (running) begin
      remainder <= fits ? difference[24:0] : shifted[24:0];
      quotient <= {quotient[4:0], fits};
    end
  end

endmodule
