// Flush walk queue
//
// Walk steps from the top are registered and queued, up to WALK_QUEUE of them,
// and walk_hold asks the top to pause once WALK_HOLD_LEVEL steps are waiting.
// The head step moves to the issue register when its group's micro-op write
// has arrived, or at once when this cluster is not in the group's mask. The
// release unit then frees the group's new registers and clears its flags,
// one step per cycle at most, in the order the steps came.
module rob_bank_walk
  import rob_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        reset_request,
  input  logic                        walk_valid,
  input  logic [GROUP_BITS-1:0]       walk_group,
  input  logic                        walk_member,
  input  logic [DEPTH-1:0][SLOTS-1:0] written,
  input  logic                        issue_accept,
  input  logic                        walk_in_release,
  output logic                        issue_valid,
  output logic [GROUP_BITS-1:0]       issue_group,
  output logic                        walk_hold,
  output logic                        walk_busy
);

  function automatic int width_of(int values);
    int bits;
    bits = 1;
    while ((1 << bits) < values) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int INDEX_BITS = width_of(WALK_QUEUE);
  localparam int COUNT_BITS = width_of(WALK_QUEUE + 1);

  logic                         step_valid;
  logic [GROUP_BITS-1:0]        step_group;
  logic                         step_member;
  logic [WALK_QUEUE-1:0][GROUP_BITS-1:0] queue_group;
  logic [WALK_QUEUE-1:0]        queue_member;
  logic [INDEX_BITS-1:0]        head;
  logic [INDEX_BITS-1:0]        tail;
  logic [COUNT_BITS-1:0]        count;
  logic [GROUP_BITS-1:0]        head_group;
  logic                         head_member;
  logic                         head_arrived;
  logic                         head_ready;
  logic                         dequeue;
  logic [COUNT_BITS-1:0]        occupancy;

  // Input register
  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= walk_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_group <= walk_group;
    step_member <= walk_member;
  end

  // Head step
  assign head_group = queue_group[head];
  assign head_member = queue_member[head];

  always_comb begin
    head_arrived = 1'b0;
    for (int g = 0; g < DEPTH; g++) begin
      if (head_group == GROUP_BITS'(g)) begin
        head_arrived = |written[g];
      end
    end
  end

  assign head_ready = (count != '0) && (!head_member || head_arrived);
  assign dequeue = head_ready && (!issue_valid || issue_accept);

  // Queue
  always_ff @(posedge clk) begin
    if (step_valid) begin
      queue_group[tail] <= step_group;
      queue_member[tail] <= step_member;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (step_valid) begin
        tail <= (tail == INDEX_BITS'(WALK_QUEUE - 1)) ? '0 : tail + 1'b1;
      end
      if (dequeue) begin
        head <= (head == INDEX_BITS'(WALK_QUEUE - 1)) ? '0 : head + 1'b1;
      end
      if (step_valid && !dequeue) begin
        count <= count + 1'b1;
      end else if (!step_valid && dequeue) begin
        count <= count - 1'b1;
      end
    end
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else if (dequeue) begin
      issue_valid <= 1'b1;
    end else if (issue_accept) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue) begin
      issue_group <= head_group;
    end
  end

  // Status to the top
  assign occupancy = count + COUNT_BITS'(step_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_hold <= 1'b0;
      walk_busy <= 1'b0;
    end else begin
      walk_hold <= occupancy >= COUNT_BITS'(WALK_HOLD_LEVEL);
      walk_busy <= (occupancy != '0) || issue_valid || walk_in_release;
    end
  end

  // The hold round trip leaves room for every step in flight. The check is off
  // while either reset copy is high or unknown, because the registered copy
  // trails the port by one edge and the state is random until then.
  queue_overflow : assert property (@(posedge clk) disable iff ((reset !== 1'b0) || (reset_request !== 1'b0))
    !(step_valid && !dequeue && (count == COUNT_BITS'(WALK_QUEUE))));

endmodule
