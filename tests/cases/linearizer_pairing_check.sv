// Pairing of the even and odd depth of a word

module linearizer_pairing_check (
  input logic clk,
  input logic rst_n,
  input logic value_valid,
  input logic have_low
);

  logic started = 1'b0;
  logic even_before = 1'b0;
  logic running_before = 1'b0;

  // Keep the previous edge
  always @(posedge clk) begin
    started <= 1'b1;
    even_before <= value_valid && !have_low;
    running_before <= rst_n;
  end

  // Start in reset, and check every odd depth out of reset
  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started && rst_n && running_before && value_valid && have_low) begin
      assert (even_before);
    end
    if (started && rst_n && running_before) begin
      cover (value_valid && have_low && even_before);
    end
  end

endmodule

bind depth_linearizer linearizer_pairing_check u_pairing_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .value_valid(value_valid),
  .have_low   (have_low)
);
