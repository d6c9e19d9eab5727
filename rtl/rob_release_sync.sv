// Reset synchronizer that gives the release itself, with no test-mode override on its output
module rob_release_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic released
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // Test mode holds the clear off, so scan controls both stages
  assign clear_n = reset_n || test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Unlike rob_reset_sync, the output follows stage2 in test mode as well,
  // so capture sees the scanned value rather than a forced release.
  assign released = stage2;

endmodule
