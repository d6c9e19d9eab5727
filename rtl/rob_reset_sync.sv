// Reset synchronizer: asserts at once on reset_n, releases two edges after it rises
module rob_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // Test mode holds the reset off, so the stages keep their shifted values
  assign clear_n = reset_n || test_mode;

  // The stages are cleared asynchronously, so the reset is seen from the first
  // edge on even when the state starts unknown; only the release is synchronized.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset = !stage2 && !test_mode;

endmodule
