// Reset synchronizer: active-low asynchronous input, active-high synchronous output
module rob_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  // The output is not registered again, so reset asserts and releases two
  // edges after reset_n changes, as the interface timing requires.
  assign reset = !stage2 && !test_mode;

endmodule
