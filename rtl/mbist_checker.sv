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

  logic mismatch;
  logic fail_q;

  // Compare both ports with the background
  assign mismatch = (data0 != {32{expect_bit}}) || (data1 != {32{expect_bit}});

  // Sample straight from the macro outputs, whose data is gone shortly after the rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (clear) begin
      fail_q <= 1'b0;
    end else if (check && mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign fail = fail_q;

endmodule
