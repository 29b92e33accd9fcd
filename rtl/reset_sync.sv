// Reset synchronizer

module reset_sync #(
  parameter bit SYNC_ASSERT = 0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage_q;

  if (SYNC_ASSERT) begin : g_sync_assert
    // Pass both edges through the stages
    always_ff @(posedge clk) begin
      stage_q <= {stage_q[0], rst_in_n};
    end
  end else begin : g_async_assert
    // Assert at once, release after two edges
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage_q <= 2'b00;
      end else begin
        stage_q <= {stage_q[0], 1'b1};
      end
    end
  end

  // Bypass in test mode so the tester drives reset directly
  assign rst_out_n = test_mode ? rst_in_n : stage_q[1];

endmodule
