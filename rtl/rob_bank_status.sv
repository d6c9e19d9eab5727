// Written, complete and exception flags of every group and slot, and the
// recorded flag of every group
//
// A micro-op write sets the written flag of its slots. A registered writeback
// sets complete, and exception with its exception bit, only when the slot is
// already written, the flush window is closed and the group is not cleared on
// the same edge. recorded means that the top holds the record of the group's
// lowest faulting slot: the acknowledge of that record sets it, and a first
// exception on slot 0 after slot 1's record clears it again. Acknowledges come
// from the exception unit only for the record it holds, so none of an earlier
// user of the entry reaches here. A retire or walk clear empties the group,
// except that a micro-op write on the same edge still sets written, because
// the ring has wrapped onto the entry.
module rob_bank_status
  import rob_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       clear_all,
  input  logic                                       write_valid,
  input  logic [GROUP_BITS-1:0]                      write_group,
  input  logic [SLOTS-1:0]                           write_slot_valid,
  input  logic [WRITEBACK_PORTS-1:0]                 writeback_valid,
  input  logic [WRITEBACK_PORTS-1:0][GROUP_BITS-1:0] writeback_group,
  input  logic [WRITEBACK_PORTS-1:0]                 writeback_slot,
  input  logic [WRITEBACK_PORTS-1:0]                 writeback_exception,
  input  logic                                       flush_active,
  input  logic                                       clear_valid,
  input  logic [GROUP_BITS-1:0]                      clear_group,
  input  logic                                       ack_valid,
  input  logic [GROUP_BITS-1:0]                      ack_group,
  input  logic                                       ack_slot,
  output logic [DEPTH-1:0][SLOTS-1:0]                written,
  output logic [DEPTH-1:0][SLOTS-1:0]                complete,
  output logic [DEPTH-1:0][SLOTS-1:0]                exception,
  output logic [DEPTH-1:0]                           recorded,
  output logic [WRITEBACK_PORTS-1:0]                 writeback_taken
);

  logic [DEPTH-1:0]                                     group_write;
  logic [DEPTH-1:0]                                     group_clear;
  logic [DEPTH-1:0]                                     group_ack;
  logic [WRITEBACK_PORTS-1:0][DEPTH-1:0][SLOTS-1:0]     take;
  logic [DEPTH-1:0][SLOTS-1:0]                          complete_set;
  logic [DEPTH-1:0][SLOTS-1:0]                          exception_set;

  // Group decode
  always_comb begin
    for (int g = 0; g < DEPTH; g++) begin
      group_write[g] = write_valid && (write_group == GROUP_BITS'(g));
      group_clear[g] = clear_valid && (clear_group == GROUP_BITS'(g));
      group_ack[g] = ack_valid && (ack_group == GROUP_BITS'(g));
    end
  end

  // Writebacks that take effect
  always_comb begin
    for (int p = 0; p < WRITEBACK_PORTS; p++) begin
      for (int g = 0; g < DEPTH; g++) begin
        for (int s = 0; s < SLOTS; s++) begin
          take[p][g][s] = writeback_valid[p]
                          && (writeback_group[p] == GROUP_BITS'(g))
                          && (writeback_slot[p] == s[0])
                          && written[g][s]
                          && !group_clear[g]
                          && !flush_active;
        end
      end
      writeback_taken[p] = |take[p];
    end
  end

  always_comb begin
    complete_set = '0;
    exception_set = '0;
    for (int p = 0; p < WRITEBACK_PORTS; p++) begin
      complete_set = complete_set | take[p];
      exception_set = exception_set | (take[p] & {(DEPTH * SLOTS){writeback_exception[p]}});
    end
  end

  // Flags
  always_ff @(posedge clk) begin
    if (clear_all) begin
      written <= '0;
      complete <= '0;
      exception <= '0;
    end else begin
      for (int g = 0; g < DEPTH; g++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (group_write[g] && write_slot_valid[s]) begin
            written[g][s] <= 1'b1;
          end else if (group_clear[g]) begin
            written[g][s] <= 1'b0;
          end

          if (group_clear[g]) begin
            complete[g][s] <= 1'b0;
            exception[g][s] <= 1'b0;
          end else begin
            if (complete_set[g][s]) begin
              complete[g][s] <= 1'b1;
            end
            if (exception_set[g][s]) begin
              exception[g][s] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Recorded
  // Slot 1's record stands only while slot 0 has no exception, so a first
  // exception on slot 0 withholds the group again until its own record is in.
  always_ff @(posedge clk) begin
    if (clear_all) begin
      recorded <= '0;
    end else begin
      for (int g = 0; g < DEPTH; g++) begin
        if (group_clear[g]) begin
          recorded[g] <= 1'b0;
        end else if (exception_set[g][0] && !exception[g][0]) begin
          recorded[g] <= 1'b0;
        end else if (group_ack[g] && (!ack_slot || !exception[g][0])) begin
          recorded[g] <= 1'b1;
        end
      end
    end
  end

endmodule
