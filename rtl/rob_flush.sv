// Flush sequencer
//
// On a flush decision we open the flush window, read the PC and the exception
// record of the faulting group from the two top SRAMs and send them out as a
// one-cycle flush report. Then we walk every group from the faulting one to
// the youngest drawn, one step a cycle unless a partition holds, wait for the
// partitions to finish their steps and keep the window open FLUSH_HOLDOFF
// cycles longer before dispatch restarts at the faulting group.
module rob_flush
  import rob_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  input  logic                             flush_decision,
  input  logic [GROUP_BITS-1:0]            retire_pointer,
  input  logic [GROUP_BITS:0]              ring_count,
  input  logic [DEPTH-1:0][CLUSTERS-1:0]   mask_table,

  output logic                             pc_read_enable,
  output logic [GROUP_BITS-1:0]            pc_read_address,
  // The PC store words carry the PC in their low bits and zeros above.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [UOP_BITS-1:0]              pc_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                             record_read_enable,
  output logic [GROUP_BITS-1:0]            record_read_address,
  input  logic [UOP_BITS-1:0]              record_read_data,

  input  logic [CLUSTERS-1:0]              walk_hold,
  input  logic [CLUSTERS-1:0]              walk_busy,
  output logic                             flush_active,
  output logic                             walk_valid,
  output logic [GROUP_BITS-1:0]            walk_group,
  output logic [CLUSTERS-1:0]              walk_member,

  output logic                             flush_resume,
  output logic [GROUP_BITS-1:0]            flush_group,

  output logic                             flush_valid,
  output logic [PC_BITS-1:0]               flush_pc,
  output logic [1:0]                       flush_cluster,
  output logic                             flush_slot,
  output logic [CAUSE_BITS-1:0]            flush_cause,
  output logic [ADDRESS_BITS-1:0]          flush_address
);

  // Exception record word
  localparam int RECORD_CAUSE_LSB = ADDRESS_BITS;
  localparam int RECORD_SLOT = RECORD_CAUSE_LSB + CAUSE_BITS;
  localparam int RECORD_CLUSTER_LSB = RECORD_SLOT + 1;

  // Cycles from the last step until walk_busy shows it
  localparam int DRAIN_CYCLES = 4;

  function automatic logic [GROUP_BITS-1:0] next_group(input logic [GROUP_BITS-1:0] group);
    if (group == GROUP_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return group + 1'b1;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    READ,
    REPORT,
    WALK,
    DRAIN,
    SETTLE
  } state_t;

  state_t                state;
  logic [CLUSTERS-1:0]   hold_in;
  logic [CLUSTERS-1:0]   busy_in;
  logic [GROUP_BITS:0]   steps_left;
  logic [GROUP_BITS-1:0] step_group;
  logic [4:0]            wait_cycles;

  // Partition inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_in <= '0;
      busy_in <= '0;
    end else begin
      hold_in <= walk_hold;
      busy_in <= walk_busy;
    end
  end

  // SRAM reads
  assign pc_read_enable = state == READ;
  assign pc_read_address = flush_group;
  assign record_read_enable = state == READ;
  assign record_read_address = flush_group;

  assign flush_resume = state == SETTLE && wait_cycles == '0;

  // Sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      flush_active <= 1'b0;
      flush_valid <= 1'b0;
      walk_valid <= 1'b0;
    end else begin
      flush_valid <= 1'b0;
      walk_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (flush_decision) begin
            state <= READ;
            flush_active <= 1'b1;
          end
        end
        READ: begin
          state <= REPORT;
        end
        REPORT: begin
          flush_valid <= 1'b1;
          state <= WALK;
        end
        WALK: begin
          if (steps_left == '0) begin
            state <= DRAIN;
          end else if (hold_in == '0) begin
            walk_valid <= 1'b1;
            if (steps_left == (GROUP_BITS + 1)'(1)) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (wait_cycles == '0 && busy_in == '0) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (wait_cycles == '0) begin
            state <= IDLE;
            flush_active <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Walk position and wait counter
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        flush_group <= retire_pointer;
      end
      READ: begin
        steps_left <= ring_count;
        step_group <= flush_group;
      end
      WALK: begin
        if (steps_left != '0 && hold_in == '0) begin
          steps_left <= steps_left - 1'b1;
          step_group <= next_group(step_group);
        end
        wait_cycles <= 5'(DRAIN_CYCLES);
      end
      DRAIN: begin
        if (wait_cycles != '0) begin
          wait_cycles <= wait_cycles - 1'b1;
        end else if (busy_in == '0) begin
          wait_cycles <= 5'(FLUSH_HOLDOFF - 1);
        end
      end
      SETTLE: begin
        wait_cycles <= wait_cycles - 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Walk step
  always_ff @(posedge clk) begin
    walk_group <= step_group;
    walk_member <= mask_table[step_group];
  end

  // Flush report
  always_ff @(posedge clk) begin
    if (state == REPORT) begin
      flush_pc <= pc_read_data[PC_BITS-1:0];
      flush_address <= record_read_data[ADDRESS_BITS-1:0];
      flush_cause <= record_read_data[RECORD_CAUSE_LSB +: CAUSE_BITS];
      flush_slot <= record_read_data[RECORD_SLOT];
      flush_cluster <= record_read_data[RECORD_CLUSTER_LSB +: 2];
    end
  end

endmodule
