// Free-list release at retire and during the flush walk
//
// A registered retire, or a walk step from the walk queue, reads both micro-op
// SRAMs at its group and clears the group's flags on the same edge. The written
// bits of the group are captured alongside the read, and one edge later each
// written micro-op with a destination frees its previous register (retire) or
// its new register (walk). A retire takes the port first and the walk step
// waits, although the top never sends both at once.
module rob_bank_release
  import rob_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        retire_valid,
  input  logic [GROUP_BITS-1:0]       retire_group,
  input  logic                        walk_issue_valid,
  input  logic [GROUP_BITS-1:0]       walk_issue_group,
  output logic                        walk_issue_accept,
  input  logic [DEPTH-1:0][SLOTS-1:0] written,
  output logic                        read_enable,
  output logic [GROUP_BITS-1:0]       read_group,
  // Only the register fields of the micro-op words are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [UOP_BITS-1:0]         read_uop0,
  input  logic [UOP_BITS-1:0]         read_uop1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        walk_in_release,
  output logic [SLOTS-1:0]            freelist_valid,
  output logic [PREG_BITS-1:0]        freelist_preg0,
  output logic [PREG_BITS-1:0]        freelist_preg1
);

  logic                 release_valid;
  logic                 release_walk;
  logic [SLOTS-1:0]     release_written;
  logic [SLOTS-1:0]     read_written;
  logic [SLOTS-1:0]     free_slot;
  logic [PREG_BITS-1:0] free_preg0;
  logic [PREG_BITS-1:0] free_preg1;

  // Read and clear
  assign read_enable = retire_valid || walk_issue_valid;
  assign read_group = retire_valid ? retire_group : walk_issue_group;
  assign walk_issue_accept = walk_issue_valid && !retire_valid;

  always_comb begin
    read_written = '0;
    for (int g = 0; g < DEPTH; g++) begin
      if (read_group == GROUP_BITS'(g)) begin
        read_written = written[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
      release_walk <= 1'b0;
      release_written <= '0;
    end else begin
      release_valid <= read_enable;
      release_walk <= !retire_valid;
      release_written <= read_written;
    end
  end

  assign walk_in_release = release_valid && release_walk;

  // Freed registers
  assign free_slot[0] = release_valid && release_written[0] && read_uop0[UOP_DEST_VALID];
  assign free_slot[1] = release_valid && release_written[1] && read_uop1[UOP_DEST_VALID];
  assign free_preg0 = release_walk ? read_uop0[UOP_NEW_PREG_LSB +: PREG_BITS] : read_uop0[UOP_OLD_PREG_LSB +: PREG_BITS];
  assign free_preg1 = release_walk ? read_uop1[UOP_NEW_PREG_LSB +: PREG_BITS] : read_uop1[UOP_OLD_PREG_LSB +: PREG_BITS];

  always_ff @(posedge clk) begin
    if (reset) begin
      freelist_valid <= '0;
      freelist_preg0 <= '0;
      freelist_preg1 <= '0;
    end else begin
      freelist_valid <= free_slot;
      if (free_slot[0]) begin
        freelist_preg0 <= free_preg0;
      end
      if (free_slot[1]) begin
        freelist_preg1 <= free_preg1;
      end
    end
  end

endmodule
