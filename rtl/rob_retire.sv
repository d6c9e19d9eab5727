// Retire pointer and oldest-group decision
//
// Every cycle we pick the bit of the retire pointer P out of each partition's
// window, mask it with the clusters of group P and decide in the same cycle to
// retire P, to flush at P, or to wait. The windows come straight from the
// partitions without an input register, so this is the block's one-cycle loop.
// The masks of P and P + 1 are kept in registers, with P + 2 fetched ahead, so
// the loop holds only the window select, the mask and the decision.
module rob_retire
  import rob_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,

  input  logic [CLUSTERS-1:0][GROUP_BITS-1:0]    window_base,
  input  logic [CLUSTERS-1:0][WINDOW-1:0]        window_complete,
  input  logic [CLUSTERS-1:0][WINDOW-1:0]        window_exception,

  input  logic                                   mask_write_valid,
  input  logic [GROUP_BITS-1:0]                  mask_write_group,
  input  logic [CLUSTERS-1:0]                    mask_write_mask,
  input  logic [DEPTH-1:0][CLUSTERS-1:0]         mask_table,

  input  logic                                   flush_active,
  input  logic                                   flush_resume,
  input  logic                                   mbist_busy,

  output logic                                   retire_decision,
  output logic                                   flush_decision,
  output logic [GROUP_BITS-1:0]                  retire_pointer,
  output logic                                   retire_valid,
  output logic [GROUP_BITS-1:0]                  retire_group
);

  localparam int INDEX_BITS = 4;

  function automatic logic [GROUP_BITS-1:0] next_group(input logic [GROUP_BITS-1:0] group);
    if (group == GROUP_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return group + 1'b1;
  endfunction

  logic [GROUP_BITS-1:0]                   pointer_plus_one;
  logic [GROUP_BITS-1:0]                   pointer_plus_two;
  logic [CLUSTERS-1:0]                     mask_now;
  logic [CLUSTERS-1:0]                     mask_following;
  logic [GROUP_BITS:0]                     stored;
  logic                                    have_one;
  logic                                    have_two;

  logic [CLUSTERS-1:0][GROUP_BITS:0]       offset;
  logic [CLUSTERS-1:0][INDEX_BITS-1:0]     index;
  logic [CLUSTERS-1:0]                     complete;
  logic [CLUSTERS-1:0]                     faulted;
  logic                                    all_complete;
  logic                                    any_fault;
  logic                                    allowed;

  logic [CLUSTERS-1:0]                     mask_now_hold;
  logic [CLUSTERS-1:0]                     mask_following_hold;
  logic [CLUSTERS-1:0]                     mask_following_advance;
  logic [GROUP_BITS:0]                     stored_with_write;

  // Window select
  // For DEPTH = 128 the wrap correction touches only the top bit, so the
  // index reduces to a 4-bit subtraction of the low pointer bits.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      offset[c] = {1'b0, retire_pointer} - {1'b0, window_base[c]};
      if (offset[c][GROUP_BITS]) begin
        offset[c] = offset[c] + (GROUP_BITS + 1)'(DEPTH);
      end
      index[c] = offset[c][INDEX_BITS-1:0];
      complete[c] = window_complete[c][index[c]] || !mask_now[c];
      faulted[c] = window_exception[c][index[c]] && mask_now[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!reset && have_one) begin
        window_in_range : assert (offset[c] < (GROUP_BITS + 1)'(WINDOW));
      end
    end
  end

  // Decision
  assign all_complete = &complete;
  assign any_fault = |faulted;
  assign allowed = have_one && !flush_active && !mbist_busy;
  assign retire_decision = allowed && all_complete && !any_fault;
  assign flush_decision = allowed && all_complete && any_fault;

  // Pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_pointer <= '0;
      pointer_plus_one <= next_group('0);
      pointer_plus_two <= next_group(next_group('0));
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= retire_decision;
      if (retire_decision) begin
        retire_pointer <= pointer_plus_one;
        pointer_plus_one <= pointer_plus_two;
        pointer_plus_two <= next_group(pointer_plus_two);
      end
    end
    retire_group <= retire_pointer;
  end

  // Masks of P and P + 1
  // A mask written this cycle is forwarded, because the table only holds it
  // from the next edge.
  always_comb begin
    mask_now_hold = mask_now;
    mask_following_hold = mask_following;
    mask_following_advance = mask_table[pointer_plus_two];
    if (mask_write_valid && mask_write_group == retire_pointer) begin
      mask_now_hold = mask_write_mask;
    end
    if (mask_write_valid && mask_write_group == pointer_plus_one) begin
      mask_following_hold = mask_write_mask;
    end
    if (mask_write_valid && mask_write_group == pointer_plus_two) begin
      mask_following_advance = mask_write_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_decision) begin
      mask_now <= mask_following_hold;
      mask_following <= mask_following_advance;
    end else begin
      mask_now <= mask_now_hold;
      mask_following <= mask_following_hold;
    end
  end

  // Groups with a mask
  // have_one and have_two are kept beside the count so that the decision
  // only selects between prepared values.
  assign stored_with_write = stored + (GROUP_BITS + 1)'(mask_write_valid);

  always_ff @(posedge clk) begin
    if (reset || flush_resume) begin
      stored <= '0;
      have_one <= 1'b0;
      have_two <= 1'b0;
    end else if (retire_decision) begin
      stored <= stored_with_write - 1'b1;
      have_one <= have_two || mask_write_valid;
      have_two <= stored_with_write >= (GROUP_BITS + 1)'(3);
    end else begin
      stored <= stored_with_write;
      have_one <= have_one || mask_write_valid;
      have_two <= stored_with_write >= (GROUP_BITS + 1)'(2);
    end
  end

endmodule
