// Exception record store
//
// Each partition offers its oldest exception record until it is acknowledged.
// We register the four offers, take one a cycle in round-robin order and
// compare it with the position (cluster, then slot) kept for its group. An
// earlier record is written to the exception SRAM at its group, and every
// record taken is acknowledged with its identifier, so a record taken twice
// only costs a cycle. A record of a group that the top retired one or two
// edges before the take is still the retired user's, because a partition
// stops offering it only at the edge after the retire reaches its port. Such a
// take is acknowledged but not kept, since the next user of the entry may
// already have been drawn.
module rob_exception_store
  import rob_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,

  input  logic [CLUSTERS-1:0]                    exception_valid,
  input  logic [CLUSTERS-1:0][GROUP_BITS-1:0]    exception_group,
  input  logic [CLUSTERS-1:0]                    exception_slot,
  input  logic [CLUSTERS-1:0][CAUSE_BITS-1:0]    exception_cause,
  input  logic [CLUSTERS-1:0][ADDRESS_BITS-1:0]  exception_address,
  input  logic [CLUSTERS-1:0][RECORD_ID_BITS-1:0] exception_id,

  input  logic                                   retire_valid,
  input  logic [GROUP_BITS-1:0]                  retire_group,

  input  logic                                   clear_valid,
  input  logic [GROUP_BITS-1:0]                  clear_group,

  output logic [CLUSTERS-1:0]                    ack_valid,
  output logic [GROUP_BITS-1:0]                  ack_group,
  output logic                                   ack_slot,
  output logic [RECORD_ID_BITS-1:0]              ack_id,

  output logic                                   record_write_enable,
  output logic [GROUP_BITS-1:0]                  record_write_address,
  output logic [UOP_BITS-1:0]                    record_write_data
);

  localparam int CLUSTER_BITS = 2;
  localparam int POSITION_BITS = CLUSTER_BITS + 1;

  logic [CLUSTERS-1:0]                   offer_valid;
  logic [CLUSTERS-1:0][GROUP_BITS-1:0]   offer_group;
  logic [CLUSTERS-1:0]                   offer_slot;
  logic [CLUSTERS-1:0][CAUSE_BITS-1:0]   offer_cause;
  logic [CLUSTERS-1:0][ADDRESS_BITS-1:0] offer_address;
  logic [CLUSTERS-1:0][RECORD_ID_BITS-1:0] offer_id;

  logic [CLUSTER_BITS-1:0]               turn;
  logic                                  pick_valid;
  logic [CLUSTER_BITS-1:0]               pick;

  logic                                  take_valid;
  logic [CLUSTER_BITS-1:0]               take_cluster;
  logic [GROUP_BITS-1:0]                 take_group;
  logic                                  take_slot;
  logic [CAUSE_BITS-1:0]                 take_cause;
  logic [ADDRESS_BITS-1:0]               take_address;
  logic [RECORD_ID_BITS-1:0]             take_id;

  logic [1:0]                            retired_valid;
  logic [1:0][GROUP_BITS-1:0]            retired_group;
  logic                                  take_current;

  logic [DEPTH-1:0]                      kept_valid;
  logic [DEPTH-1:0][POSITION_BITS-1:0]   kept_position;
  logic [POSITION_BITS-1:0]              take_position;
  logic                                  earlier;

  // Offers
  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid <= '0;
    end else begin
      offer_valid <= exception_valid;
    end
    offer_group <= exception_group;
    offer_slot <= exception_slot;
    offer_cause <= exception_cause;
    offer_address <= exception_address;
    offer_id <= exception_id;
  end

  // Round robin
  always_comb begin
    pick_valid = 1'b0;
    pick = turn;
    for (int step = CLUSTERS - 1; step >= 0; step--) begin
      if (offer_valid[turn + CLUSTER_BITS'(step)]) begin
        pick_valid = 1'b1;
        pick = turn + CLUSTER_BITS'(step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= '0;
      take_valid <= 1'b0;
    end else begin
      take_valid <= pick_valid;
      if (pick_valid) begin
        turn <= pick + 1'b1;
      end
    end
    take_cluster <= pick;
    take_group <= offer_group[pick];
    take_slot <= offer_slot[pick];
    take_cause <= offer_cause[pick];
    take_address <= offer_address[pick];
    take_id <= offer_id[pick];
  end

  // Retires of the last two edges
  always_ff @(posedge clk) begin
    if (reset) begin
      retired_valid <= '0;
    end else begin
      retired_valid <= {retired_valid[0], retire_valid};
    end
    retired_group <= {retired_group[0], retire_group};
  end

  assign take_current = !(retired_valid[0] && retired_group[0] == take_group)
                        && !(retired_valid[1] && retired_group[1] == take_group);

  // The two cycles of dropped takes cover every offer of a retired user. Two
  // edges after a retire no partition offers that group any more, and its
  // next user cannot offer a record that early.
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_offer_check
    retired_offer : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(offer_valid[c] && retired_valid[1] && offer_group[c] == retired_group[1]));
  end

  // Compare with the kept position
  assign take_position = {take_cluster, take_slot};
  assign earlier = take_current && (!kept_valid[take_group] || take_position < kept_position[take_group]);

  // A draw clears its group and wins over a record taken on the same edge,
  // which could only be left over from the previous group of that entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      kept_valid <= '0;
    end else begin
      if (take_valid && earlier) begin
        kept_valid[take_group] <= 1'b1;
      end
      if (clear_valid) begin
        kept_valid[clear_group] <= 1'b0;
      end
    end
    if (take_valid && earlier) begin
      kept_position[take_group] <= take_position;
    end
  end

  // SRAM write and acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      record_write_enable <= 1'b0;
      ack_valid <= '0;
    end else begin
      record_write_enable <= take_valid && earlier;
      for (int c = 0; c < CLUSTERS; c++) begin
        ack_valid[c] <= take_valid && take_cluster == CLUSTER_BITS'(c);
      end
    end
    record_write_address <= take_group;
    record_write_data <= UOP_BITS'({take_cluster, take_slot, take_cause, take_address});
    ack_group <= take_group;
    ack_slot <= take_slot;
    ack_id <= take_id;
  end

endmodule
