// Self-test read checker

module mbist_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check,
  input  logic        expect_bit,
  input  logic        clear,
  input  logic [31:0] data0,
  input  logic [31:0] data1,
  output logic        fail
);

  logic mismatch0;
  logic mismatch1;
  logic fail0_q;
  logic fail1_q;

  // Compare each port with the background
  assign mismatch0 = data0 != {32{expect_bit}};
  assign mismatch1 = data1 != {32{expect_bit}};

  // Keep a sticky bit at each port's face
  // The two ports sit on opposite faces of a turned bank, about 416 um apart,
  // and their data is valid only from the falling edge, so each compare must
  // stay next to its own face.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail0_q <= 1'b0;
    end else if (clear) begin
      fail0_q <= 1'b0;
    end else if (check && mismatch0) begin
      fail0_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail1_q <= 1'b0;
    end else if (clear) begin
      fail1_q <= 1'b0;
    end else if (check && mismatch1) begin
      fail1_q <= 1'b1;
    end
  end

  assign fail = fail0_q || fail1_q;

endmodule
