// Micro-op write port of the partition
module rob_bank_dispatch
  import rob_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic                  mbist_hold,
  input  logic                  dispatch_valid,
  output logic                  dispatch_ready,
  input  logic [GROUP_BITS-1:0] dispatch_group,
  input  logic [SLOTS-1:0]      dispatch_uop_valid,
  input  logic [UOP_BITS-1:0]   dispatch_uop0,
  input  logic [UOP_BITS-1:0]   dispatch_uop1,
  output logic                  write_valid,
  output logic [GROUP_BITS-1:0] write_group,
  output logic [SLOTS-1:0]      write_slot_valid,
  output logic [UOP_BITS-1:0]   write_uop0,
  output logic [UOP_BITS-1:0]   write_uop1
);

  logic data_clock;

  // Ready also drops on the raw reset, so that no write is taken on the edge
  // where the registered reset takes effect
  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_ready <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      dispatch_ready <= !core_reset && !mbist_hold;
      write_valid <= dispatch_valid && dispatch_ready;
    end
  end

  // Write data
  rob_clock_gate u_data_gate (
    .clk(clk),
    .enable(dispatch_valid),
    .test_enable(scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_group <= dispatch_group;
    write_slot_valid <= dispatch_uop_valid;
    write_uop0 <= dispatch_uop0;
    write_uop1 <= dispatch_uop1;
  end

endmodule
