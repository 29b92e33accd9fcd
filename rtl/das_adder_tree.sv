// Delay-and-sum adder tree

module das_adder_tree (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [3:0]             stage_load,
  input  logic [7:0][19:0]       product0,
  input  logic [7:0][19:0]       product1,
  output logic signed [23:0]     pixel
);

  // Gate each stage with the valid bit of its input
  logic [3:0] stage_clk;

  for (genvar stage = 0; stage < 4; stage++) begin : gen_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_load[stage]),
      .test_enable(scan_en),
      .gclk       (stage_clk[stage])
    );
  end

  // Add the faces of each vertical channel
  // Mirrored banks put faces of one kind side by side, so each vertical
  // channel sums the ports that face it: port 1 of B0 and B4 on the west
  // edge, port 0 of B0, B1, B4, B5, port 1 of B1, B2, B5, B6 in the middle,
  // port 0 of B2, B3, B6, B7, and port 1 of B3 and B7 on the east edge.
  logic signed [20:0] channel_west;
  logic signed [21:0] channel_left;
  logic signed [21:0] channel_middle;
  logic signed [21:0] channel_right;
  logic signed [20:0] channel_east;

  always_ff @(posedge stage_clk[0]) begin
    channel_west <= 21'($signed(product1[0])) + 21'($signed(product1[4]));
    channel_left <= 22'($signed(product0[0])) + 22'($signed(product0[1])) + 22'($signed(product0[4])) + 22'($signed(product0[5]));
    channel_middle <= 22'($signed(product1[1])) + 22'($signed(product1[2])) + 22'($signed(product1[5])) + 22'($signed(product1[6]));
    channel_right <= 22'($signed(product0[2])) + 22'($signed(product0[3])) + 22'($signed(product0[6])) + 22'($signed(product0[7]));
    channel_east <= 21'($signed(product1[3])) + 21'($signed(product1[7]));
  end

  // Add the channel sums
  logic signed [22:0] west_sum;
  logic signed [21:0] middle_sum;
  logic signed [22:0] east_sum;
  logic signed [23:0] left_sum;
  logic signed [22:0] right_sum;

  always_ff @(posedge stage_clk[1]) begin
    west_sum <= 23'(channel_west) + 23'(channel_left);
    middle_sum <= channel_middle;
    east_sum <= 23'(channel_right) + 23'(channel_east);
  end

  always_ff @(posedge stage_clk[2]) begin
    left_sum <= 24'(west_sum) + 24'(middle_sum);
    right_sum <= east_sum;
  end

  always_ff @(posedge stage_clk[3]) begin
    pixel <= left_sum + 24'(right_sum);
  end

endmodule
