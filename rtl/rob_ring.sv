// Sequence ring of dispatch groups
//
// The ring hands out group numbers in order, one per cycle, and keeps the
// number of groups between the retire pointer and the head. Each draw is
// registered on entry, then its cluster mask goes into a flop table and its
// PC into the PC store. A flush freezes the head until the flush unit
// reopens dispatch at the faulting group with the ring empty.
module rob_ring
  import rob_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  input  logic                             dispatch_valid,
  input  logic [CLUSTERS-1:0]              dispatch_mask,
  input  logic [PC_BITS-1:0]               dispatch_pc,
  output logic                             dispatch_ready,
  output logic [GROUP_BITS-1:0]            dispatch_group,

  input  logic                             retire_decision,
  input  logic                             retire_valid,
  input  logic                             flush_decision,
  input  logic                             flush_active,
  input  logic                             flush_resume,
  input  logic [GROUP_BITS-1:0]            flush_group,
  input  logic                             mbist_accept,
  input  logic                             mbist_busy,

  output logic                             ring_empty,
  output logic [GROUP_BITS:0]              ring_count,
  output logic                             stall,

  output logic                             mask_write_valid,
  output logic [GROUP_BITS-1:0]            mask_write_group,
  output logic [CLUSTERS-1:0]              mask_write_mask,
  output logic [DEPTH-1:0][CLUSTERS-1:0]   mask_table,

  output logic                             pc_write_enable,
  output logic [GROUP_BITS-1:0]            pc_write_address,
  output logic [UOP_BITS-1:0]              pc_write_data
);

  function automatic logic [GROUP_BITS-1:0] next_group(input logic [GROUP_BITS-1:0] group);
    if (group == GROUP_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return group + 1'b1;
  endfunction

  logic [GROUP_BITS-1:0] group_after;
  logic [GROUP_BITS:0]   count_kept;
  logic                  full_after_draw;
  logic                  full_without_draw;
  logic                  full_next;
  logic                  ready_next;
  logic [PC_BITS-1:0]    entry_pc;
  logic                  draw;
  logic                  mbist_busy_last;

  assign draw = dispatch_valid && dispatch_ready;

  // Entry registers
  always_ff @(posedge clk) begin
    if (reset) begin
      mask_write_valid <= 1'b0;
      stall <= 1'b0;
      mbist_busy_last <= 1'b0;
    end else begin
      mask_write_valid <= draw;
      stall <= dispatch_valid && !dispatch_ready && !mbist_busy && !mbist_busy_last;
      mbist_busy_last <= mbist_busy;
    end
    mask_write_group <= dispatch_group;
    mask_write_mask <= dispatch_mask;
    entry_pc <= dispatch_pc;
  end

  // Head
  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_group <= '0;
      group_after <= next_group('0);
    end else if (flush_resume) begin
      dispatch_group <= flush_group;
      group_after <= next_group(flush_group);
    end else if (draw) begin
      dispatch_group <= group_after;
      group_after <= next_group(group_after);
    end
  end

  // Occupancy
  // A retire is taken off the count one cycle after the pointer moved, so the
  // count can be one high for a cycle. The full test also takes off the
  // retire decided in this cycle, so that a full ring accepts a draw on the
  // edge that frees its oldest entry. The draw arrives late and the decision
  // later still, as late as flush_decision, so both outcomes of the test are
  // prepared from registers, the draw selects and the decision only gates
  // the result. The count never exceeds DEPTH, so a ring with a retire is
  // never full.
  assign count_kept = ring_count - (GROUP_BITS + 1)'(retire_valid);
  assign full_after_draw = count_kept == (GROUP_BITS + 1)'(DEPTH - 1);
  assign full_without_draw = count_kept == (GROUP_BITS + 1)'(DEPTH);
  assign full_next = !retire_decision && (draw ? full_after_draw : full_without_draw);

  always_ff @(posedge clk) begin
    if (reset || flush_resume) begin
      ring_count <= '0;
    end else begin
      ring_count <= count_kept + (GROUP_BITS + 1)'(draw);
    end
  end

  assign ring_empty = ring_count == '0 && !draw;

  // Ready
  // The ring is empty when a flush reopens dispatch, whatever the count was.
  assign ready_next = flush_resume
                      || (!full_next
                          && !flush_decision
                          && !flush_active
                          && !mbist_accept
                          && !mbist_busy);

  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_ready <= 1'b0;
    end else begin
      dispatch_ready <= ready_next;
    end
  end

  // Mask table
  always_ff @(posedge clk) begin
    if (mask_write_valid) begin
      mask_table[mask_write_group] <= mask_write_mask;
    end
  end

  // PC store write
  assign pc_write_enable = mask_write_valid;
  assign pc_write_address = mask_write_group;
  assign pc_write_data = UOP_BITS'(entry_pc);

endmodule
