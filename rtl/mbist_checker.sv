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

  logic [3:0] byte_mismatch0_q;
  logic [3:0] byte_mismatch1_q;
  logic       fail0_q;
  logic       fail1_q;

  // Register a mismatch flag for each byte at each port's face
  // The read data is valid only from the falling edge, so only the compare with the
  // background and one 8-input OR sit in front of these flops. The rest of the compare
  // and the sticky update follow a cycle later, which is why check trails expect_bit.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      byte_mismatch0_q[i] <= |(data0[8*i +: 8] ^ {8{expect_bit}});
      byte_mismatch1_q[i] <= |(data1[8*i +: 8] ^ {8{expect_bit}});
    end
  end

  // Keep a sticky bit at each port's face
  // The two ports sit on opposite faces of a turned bank, about 416 um apart, so each
  // port keeps its own flags and sticky bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail0_q <= 1'b0;
    end else if (clear) begin
      fail0_q <= 1'b0;
    end else if (check && (byte_mismatch0_q != 4'd0)) begin
      fail0_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail1_q <= 1'b0;
    end else if (clear) begin
      fail1_q <= 1'b0;
    end else if (check && (byte_mismatch1_q != 4'd0)) begin
      fail1_q <= 1'b1;
    end
  end

  assign fail = fail0_q || fail1_q;

endmodule
