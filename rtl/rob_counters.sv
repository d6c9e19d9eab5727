// Event counters in the core clock domain
module rob_counters
  import rob_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        control_enable,
  input  logic        clear,

  input  logic        dispatched,
  input  logic        retired,
  input  logic        flushed,
  input  logic        walked,
  input  logic        stalled,

  output logic [31:0] dispatched_count,
  output logic [31:0] retired_count,
  output logic [31:0] flush_count,
  output logic [31:0] walked_count,
  output logic [31:0] stall_count
);

  logic enable;

  rob_sync #(
    .WIDTH(1)
  ) u_enable_sync (
    .clk(clk),
    .reset(reset),
    .d(control_enable),
    .q(enable)
  );

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      dispatched_count <= '0;
      retired_count <= '0;
      flush_count <= '0;
      walked_count <= '0;
      stall_count <= '0;
    end else if (enable) begin
      dispatched_count <= dispatched_count + 32'(dispatched);
      retired_count <= retired_count + 32'(retired);
      flush_count <= flush_count + 32'(flushed);
      walked_count <= walked_count + 32'(walked);
      stall_count <= stall_count + 32'(stalled);
    end
  end

endmodule
