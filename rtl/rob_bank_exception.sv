// Exception records of the partition
//
// Exception writebacks that take effect are registered as candidates, one per
// writeback port. On the next edge the oldest of the candidates and the held
// record becomes the held record, where older means nearer the pointer copy,
// then the lower slot, then the lower port, and a candidate must be strictly
// older to replace the held record. The held record is offered to the top
// with an identifier that changes at every load, and only an acknowledge that
// names its group, slot and identifier releases it and reaches the flags.
// A younger record can be dropped because the held group flushes and the walk
// clears every younger group. The one exception is a candidate of the group
// that the top may retire on this very edge (the group after the last retire
// on the port), whose exception reached the window too late for that
// decision: it can still die by that retire, so it waits one cycle as the
// standby while the oldest other record is held, and replaces that record if
// its group is still there. A record that has waited a cycle is past that
// decision.
module rob_bank_exception
  import rob_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         clear_all,
  input  logic                                         scan_en,
  input  logic [GROUP_BITS-1:0]                        pointer,
  input  logic                                         retire_valid,
  input  logic [GROUP_BITS-1:0]                        retire_group,
  input  logic [WRITEBACK_PORTS-1:0]                   writeback_taken,
  input  logic [WRITEBACK_PORTS-1:0][WRITEBACK_BITS-1:0] writeback_word,
  input  logic                                         clear_valid,
  input  logic [GROUP_BITS-1:0]                        clear_group,
  input  logic                                         exception_ack_valid,
  input  logic [GROUP_BITS-1:0]                        exception_ack_group,
  input  logic                                         exception_ack_slot,
  input  logic [RECORD_ID_BITS-1:0]                    exception_ack_id,
  output logic                                         ack_valid,
  output logic [GROUP_BITS-1:0]                        ack_group,
  output logic                                         ack_slot,
  output logic                                         exception_valid,
  output logic [GROUP_BITS-1:0]                        exception_group,
  output logic                                         exception_slot,
  output logic [CAUSE_BITS-1:0]                        exception_cause,
  output logic [ADDRESS_BITS-1:0]                      exception_address,
  output logic [RECORD_ID_BITS-1:0]                    exception_id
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

  logic                                    ack_in_valid;
  logic [GROUP_BITS-1:0]                   ack_in_group;
  logic                                    ack_in_slot;
  logic [RECORD_ID_BITS-1:0]               ack_in_id;
  logic                                    ack_match;

  logic                                    standby_valid;
  logic [GROUP_BITS-1:0]                   standby_group;
  logic                                    standby_slot;
  logic [CAUSE_BITS-1:0]                   standby_cause;
  logic [ADDRESS_BITS-1:0]                 standby_address;

  logic                                    held_dead;
  logic                                    held_alive;
  logic                                    standby_alive;
  logic                                    standby_first;
  logic                                    kept_valid;
  logic [GROUP_BITS-1:0]                   kept_group;
  logic                                    kept_slot;
  logic [CAUSE_BITS-1:0]                   kept_cause;
  logic [ADDRESS_BITS-1:0]                 kept_address;
  logic                                    held_upper;
  logic                                    standby_upper;
  logic                                    standby_older;
  logic [CANDIDATES-1:0]                   candidate_live;
  logic [CANDIDATES-1:0]                   candidate_risk;
  logic [CANDIDATES-1:0]                   candidate_sure;
  logic [CANDIDATES-1:0]                   candidate_upper;
  logic [CANDIDATES-1:0][GROUP_BITS-1:0]   candidate_before;
  logic [CANDIDATES-1:0]                   older_than_held;
  logic [CANDIDATES-1:0]                   older_than_standby;
  logic [CANDIDATES-1:0]                   older_than_kept;
  logic [CANDIDATES-1:0][CANDIDATES-1:0]   older_than;
  logic [CANDIDATES-1:0]                   chosen;
  logic                                    chosen_valid;
  logic [CANDIDATES-1:0]                   risk_chosen;
  logic                                    risk_valid;
  logic                                    held_load;
  logic                                    held_clock;
  logic                                    standby_load;
  logic                                    standby_clock;
  logic [GROUP_BITS-1:0]                   oldest_group;
  logic                                    oldest_slot;
  logic [CAUSE_BITS-1:0]                   oldest_cause;
  logic [ADDRESS_BITS-1:0]                 oldest_address;
  logic [GROUP_BITS-1:0]                   risk_group;
  logic                                    risk_slot;
  logic [CAUSE_BITS-1:0]                   risk_cause;
  logic [ADDRESS_BITS-1:0]                 risk_address;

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

  // A record dies when its group is cleared on this edge, or when the port
  // shows the group's retire, which clears it two edges later.
  function automatic logic ends(logic [GROUP_BITS-1:0] group, logic clear_now, logic [GROUP_BITS-1:0] clear_at,
                                logic retire_now, logic [GROUP_BITS-1:0] retire_at);
    return (clear_now && (clear_at == group)) || (retire_now && (retire_at == group));
  endfunction

  // Acknowledge input register
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_in_valid <= 1'b0;
    end else begin
      ack_in_valid <= exception_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_in_group <= exception_ack_group;
    ack_in_slot <= exception_ack_slot;
    ack_in_id <= exception_ack_id;
  end

  assign ack_match = ack_in_valid
                     && exception_valid
                     && (ack_in_group == exception_group)
                     && (ack_in_slot == exception_slot)
                     && (ack_in_id == exception_id);

  assign ack_valid = ack_match;
  assign ack_group = exception_group;
  assign ack_slot = exception_slot;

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

  // The standby takes the held record's place once it has outlived the retire
  // decision it waited for, unless the held record is of its group and no
  // younger, which it can be, since the standby was never compared with it.
  assign held_dead = ends(exception_group, clear_valid, clear_group, retire_valid, retire_group);
  assign held_alive = exception_valid && !held_dead && !ack_match;
  assign standby_alive = standby_valid
                         && !ends(standby_group, clear_valid, clear_group, retire_valid, retire_group);
  assign held_upper = exception_group >= pointer;
  assign standby_upper = standby_group >= pointer;
  assign standby_older = is_older(standby_upper, standby_group, standby_slot, held_upper, exception_group, exception_slot);
  assign standby_first = standby_alive && (!held_alive || standby_older);

  assign kept_valid = held_alive || standby_alive;
  assign kept_group = standby_first ? standby_group : exception_group;
  assign kept_slot = standby_first ? standby_slot : exception_slot;
  assign kept_cause = standby_first ? standby_cause : exception_cause;
  assign kept_address = standby_first ? standby_address : exception_address;

  // Oldest of the kept record and the candidates outside the group at risk,
  // and the first candidate of that group by slot, then port. The retire and
  // clear on the ports come late in the cycle, so every age comparison is
  // made from registers against both the held record and the standby, and
  // the ports only select.
  always_comb begin
    for (int p = 0; p < CANDIDATES; p++) begin
      candidate_upper[p] = candidate_group[p] >= pointer;
      candidate_before[p] = (candidate_group[p] == '0) ? GROUP_BITS'(DEPTH - 1) : candidate_group[p] - 1'b1;
      candidate_live[p] = candidate_valid[p]
                          && !ends(candidate_group[p], clear_valid, clear_group, retire_valid, retire_group);
      candidate_risk[p] = candidate_live[p]
                          && (retire_valid ? (candidate_before[p] == retire_group) : (candidate_group[p] == pointer));
      candidate_sure[p] = candidate_live[p] && !candidate_risk[p];
    end

    for (int p = 0; p < CANDIDATES; p++) begin
      older_than_held[p] = is_older(candidate_upper[p], candidate_group[p], candidate_slot[p],
                                    held_upper, exception_group, exception_slot);
      older_than_standby[p] = is_older(candidate_upper[p], candidate_group[p], candidate_slot[p],
                                       standby_upper, standby_group, standby_slot);
      older_than_kept[p] = standby_first ? older_than_standby[p] : older_than_held[p];
      for (int q = 0; q < CANDIDATES; q++) begin
        older_than[p][q] = is_older(candidate_upper[p], candidate_group[p], candidate_slot[p],
                                    candidate_upper[q], candidate_group[q], candidate_slot[q]);
      end
    end

    // A lower port wins a tie, so it only needs to be no younger
    for (int p = 0; p < CANDIDATES; p++) begin
      chosen[p] = candidate_sure[p] && (!kept_valid || older_than_kept[p]);
      for (int q = 0; q < CANDIDATES; q++) begin
        if (q < p) begin
          chosen[p] = chosen[p] && (!candidate_sure[q] || older_than[p][q]);
        end else if (q > p) begin
          chosen[p] = chosen[p] && (!candidate_sure[q] || !older_than[q][p]);
        end
      end
    end

    // Within the group at risk, slot 0 before slot 1, then the lower port
    for (int p = 0; p < CANDIDATES; p++) begin
      risk_chosen[p] = candidate_risk[p];
      for (int q = 0; q < CANDIDATES; q++) begin
        if (q < p) begin
          risk_chosen[p] = risk_chosen[p] && !(candidate_risk[q] && candidate_slot[q] <= candidate_slot[p]);
        end else if (q > p) begin
          risk_chosen[p] = risk_chosen[p] && !(candidate_risk[q] && candidate_slot[q] < candidate_slot[p]);
        end
      end
    end
  end

  assign chosen_valid = chosen != '0;
  assign risk_valid = candidate_risk != '0;

  always_comb begin
    oldest_group = kept_group;
    oldest_slot = kept_slot;
    oldest_cause = kept_cause;
    oldest_address = kept_address;
    if (chosen_valid) begin
      oldest_group = '0;
      oldest_slot = 1'b0;
      oldest_cause = '0;
      oldest_address = '0;
      for (int p = 0; p < CANDIDATES; p++) begin
        if (chosen[p]) begin
          oldest_group = oldest_group | candidate_group[p];
          oldest_slot = oldest_slot | candidate_slot[p];
          oldest_cause = oldest_cause | candidate_cause[p];
          oldest_address = oldest_address | candidate_address[p];
        end
      end
    end
  end

  always_comb begin
    risk_group = '0;
    risk_slot = 1'b0;
    risk_cause = '0;
    risk_address = '0;
    for (int p = 0; p < CANDIDATES; p++) begin
      if (risk_chosen[p]) begin
        risk_group = risk_group | candidate_group[p];
        risk_slot = risk_slot | candidate_slot[p];
        risk_cause = risk_cause | candidate_cause[p];
        risk_address = risk_address | candidate_address[p];
      end
    end
  end

  // Held record, which drives the outputs, and the standby
  always_ff @(posedge clk) begin
    if (clear_all) begin
      exception_valid <= 1'b0;
      standby_valid <= 1'b0;
    end else begin
      exception_valid <= kept_valid || chosen_valid;
      standby_valid <= risk_valid;
    end
  end

  assign held_load = chosen_valid || standby_first || reset;
  assign standby_load = risk_valid;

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
      exception_id <= '0;
    end else begin
      exception_group <= oldest_group;
      exception_slot <= oldest_slot;
      exception_cause <= oldest_cause;
      exception_address <= oldest_address;
      exception_id <= exception_id + 1'b1;
    end
  end

  rob_clock_gate u_standby_gate (
    .clk(clk),
    .enable(standby_load),
    .test_enable(scan_en),
    .gated_clk(standby_clock)
  );

  always_ff @(posedge standby_clock) begin
    standby_group <= risk_group;
    standby_slot <= risk_slot;
    standby_cause <= risk_cause;
    standby_address <= risk_address;
  end

endmodule
