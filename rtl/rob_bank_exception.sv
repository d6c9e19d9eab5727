// Oldest exception record of the partition
//
// Exception writebacks that take effect are registered as candidates, one per
// writeback port. On the next edge the oldest of the candidates and the held
// record replaces the held record, where older means nearer the pointer copy,
// then the lower slot, then the lower port, and a candidate must be strictly
// older to replace the held record. The held record is offered to the top
// until an acknowledge of its group and slot arrives or its group is cleared.
module rob_bank_exception
  import rob_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         clear_all,
  input  logic                                         scan_en,
  input  logic [GROUP_BITS-1:0]                        pointer,
  input  logic [WRITEBACK_PORTS-1:0]                   writeback_taken,
  input  logic [WRITEBACK_PORTS-1:0][WRITEBACK_BITS-1:0] writeback_word,
  input  logic                                         clear_valid,
  input  logic [GROUP_BITS-1:0]                        clear_group,
  input  logic                                         exception_ack_valid,
  input  logic [GROUP_BITS-1:0]                        exception_ack_group,
  input  logic                                         exception_ack_slot,
  output logic                                         ack_valid,
  output logic [GROUP_BITS-1:0]                        ack_group,
  output logic                                         ack_slot,
  output logic                                         exception_valid,
  output logic [GROUP_BITS-1:0]                        exception_group,
  output logic                                         exception_slot,
  output logic [CAUSE_BITS-1:0]                        exception_cause,
  output logic [ADDRESS_BITS-1:0]                      exception_address
);

  localparam int CANDIDATES = WRITEBACK_PORTS;

  logic [CANDIDATES-1:0]                   candidate_valid;
  logic [CANDIDATES-1:0][GROUP_BITS-1:0]   candidate_group;
  logic [CANDIDATES-1:0]                   candidate_slot;
  logic [CANDIDATES-1:0][CAUSE_BITS-1:0]   candidate_cause;
  logic [CANDIDATES-1:0][ADDRESS_BITS-1:0] candidate_address;
  logic [CANDIDATES-1:0]                   writeback_exception;
  logic                                    candidate_load;
  logic                                    candidate_clock;

  logic [CANDIDATES-1:0]                   candidate_live;
  logic [CANDIDATES-1:0]                   candidate_upper;
  logic                                    held_live;
  logic                                    held_upper;
  logic [CANDIDATES-1:0]                   older_than_held;
  logic [CANDIDATES-1:0][CANDIDATES-1:0]   older_than;
  logic [CANDIDATES-1:0]                   chosen;
  logic                                    replace;
  logic                                    held_load;
  logic                                    held_clock;
  logic [GROUP_BITS-1:0]                   next_group;
  logic                                    next_slot;
  logic [CAUSE_BITS-1:0]                   next_cause;
  logic [ADDRESS_BITS-1:0]                 next_address;

  // Ordering by age from the pointer copy, then slot. Groups at or above the
  // pointer are older than groups that have wrapped below it.
  function automatic logic is_older(logic a_upper, logic [GROUP_BITS-1:0] a_group, logic a_slot,
                                    logic b_upper, logic [GROUP_BITS-1:0] b_group, logic b_slot);
    logic result;
    if (a_upper != b_upper) begin
      result = a_upper;
    end else if (a_group != b_group) begin
      result = a_group < b_group;
    end else begin
      result = a_slot < b_slot;
    end
    return result;
  endfunction

  // Acknowledge input register
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= exception_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_group <= exception_ack_group;
    ack_slot <= exception_ack_slot;
  end

  // Candidates
  always_comb begin
    for (int p = 0; p < CANDIDATES; p++) begin
      writeback_exception[p] = writeback_word[p][WB_VALID] && writeback_word[p][WB_EXCEPTION];
    end
  end

  assign candidate_load = |writeback_exception;

  always_ff @(posedge clk) begin
    if (clear_all) begin
      candidate_valid <= '0;
    end else begin
      candidate_valid <= writeback_taken & writeback_exception;
    end
  end

  rob_clock_gate u_candidate_gate (
    .clk(clk),
    .enable(candidate_load),
    .test_enable(scan_en),
    .gated_clk(candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    for (int p = 0; p < CANDIDATES; p++) begin
      candidate_group[p] <= writeback_word[p][WB_GROUP_LSB +: GROUP_BITS];
      candidate_slot[p] <= writeback_word[p][WB_SLOT];
      candidate_cause[p] <= writeback_word[p][WB_CAUSE_LSB +: CAUSE_BITS];
      candidate_address[p] <= writeback_word[p][WB_ADDRESS_LSB +: ADDRESS_BITS];
    end
  end

  // Oldest of the candidates and the held record
  always_comb begin
    held_live = exception_valid;
    if (clear_valid && (clear_group == exception_group)) begin
      held_live = 1'b0;
    end
    if (ack_valid && (ack_group == exception_group) && (ack_slot == exception_slot)) begin
      held_live = 1'b0;
    end
    held_upper = exception_group >= pointer;

    for (int p = 0; p < CANDIDATES; p++) begin
      candidate_live[p] = candidate_valid[p] && !(clear_valid && (clear_group == candidate_group[p]));
      candidate_upper[p] = candidate_group[p] >= pointer;
    end

    for (int p = 0; p < CANDIDATES; p++) begin
      older_than_held[p] = is_older(candidate_upper[p], candidate_group[p], candidate_slot[p],
                                    held_upper, exception_group, exception_slot);
      for (int q = 0; q < CANDIDATES; q++) begin
        older_than[p][q] = is_older(candidate_upper[p], candidate_group[p], candidate_slot[p],
                                    candidate_upper[q], candidate_group[q], candidate_slot[q]);
      end
    end

    // A lower port wins a tie, so it only needs to be no younger
    for (int p = 0; p < CANDIDATES; p++) begin
      chosen[p] = candidate_live[p] && (!held_live || older_than_held[p]);
      for (int q = 0; q < CANDIDATES; q++) begin
        if (q < p) begin
          chosen[p] = chosen[p] && (!candidate_live[q] || older_than[p][q]);
        end else if (q > p) begin
          chosen[p] = chosen[p] && (!candidate_live[q] || !older_than[q][p]);
        end
      end
    end
  end

  assign replace = |chosen;

  always_comb begin
    next_group = '0;
    next_slot = 1'b0;
    next_cause = '0;
    next_address = '0;
    for (int p = 0; p < CANDIDATES; p++) begin
      if (chosen[p]) begin
        next_group = next_group | candidate_group[p];
        next_slot = next_slot | candidate_slot[p];
        next_cause = next_cause | candidate_cause[p];
        next_address = next_address | candidate_address[p];
      end
    end
  end

  // Held record, which drives the outputs
  always_ff @(posedge clk) begin
    if (clear_all) begin
      exception_valid <= 1'b0;
    end else begin
      exception_valid <= replace || held_live;
    end
  end

  assign held_load = replace || reset;

  rob_clock_gate u_held_gate (
    .clk(clk),
    .enable(held_load),
    .test_enable(scan_en),
    .gated_clk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (reset) begin
      exception_group <= '0;
      exception_slot <= 1'b0;
      exception_cause <= '0;
      exception_address <= '0;
    end else begin
      exception_group <= next_group;
      exception_slot <= next_slot;
      exception_cause <= next_cause;
      exception_address <= next_address;
    end
  end

endmodule
