// Registered completion window of the sixteen groups from the pointer copy
//
// Each group is first reduced to two summary bits, complete and exception.
// The window then takes the summaries of groups pointer to pointer + 15
// (modulo DEPTH) by shifting a vector that repeats the first groups after the
// last one, so any DEPTH works without a modulo in the select. The shifter
// takes the large steps first to narrow the vector early, and this path from
// the pointer register to the window register is the partition's critical one.
module rob_bank_window
  import rob_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic [GROUP_BITS-1:0]       pointer_complete,
  input  logic [GROUP_BITS-1:0]       pointer_exception,
  input  logic [DEPTH-1:0][SLOTS-1:0] written,
  input  logic [DEPTH-1:0][SLOTS-1:0] complete,
  input  logic [DEPTH-1:0][SLOTS-1:0] exception,
  input  logic [DEPTH-1:0]            recorded,
  output logic [GROUP_BITS-1:0]       window_base,
  output logic [WINDOW-1:0]           window_complete,
  output logic [WINDOW-1:0]           window_exception
);

  localparam int EXTENDED = DEPTH + WINDOW - 1;

  logic [DEPTH-1:0]                   group_arrived;
  logic [DEPTH-1:0]                   group_done;
  logic [DEPTH-1:0]                   group_faulted;
  logic [DEPTH-1:0]                   summary_complete;
  logic [DEPTH-1:0]                   summary_exception;
  logic [EXTENDED-1:0]                extended_complete;
  logic [EXTENDED-1:0]                extended_exception;
  // Only the low WINDOW + 2**k - 1 bits of stage k are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUP_BITS:0][EXTENDED-1:0]  shift_complete;
  logic [GROUP_BITS:0][EXTENDED-1:0]  shift_exception;
  /* verilator lint_on UNUSEDSIGNAL */

  // Group summary
  always_comb begin
    for (int g = 0; g < DEPTH; g++) begin
      group_arrived[g] = written[g][0] || written[g][1];
      group_done[g] = (!written[g][0] || complete[g][0]) && (!written[g][1] || complete[g][1]);
      group_faulted[g] = exception[g][0] || exception[g][1];
      summary_complete[g] = group_arrived[g] && group_done[g] && (!group_faulted[g] || recorded[g]);
      summary_exception[g] = group_faulted[g] && recorded[g];
    end
  end

  // Wrap extension
  always_comb begin
    for (int j = 0; j < EXTENDED; j++) begin
      extended_complete[j] = summary_complete[j % DEPTH];
      extended_exception[j] = summary_exception[j % DEPTH];
    end
  end

  // Shift right by the pointer, most significant bit first, each vector
  // with its own copy of the pointer
  assign shift_complete[GROUP_BITS] = extended_complete;
  assign shift_exception[GROUP_BITS] = extended_exception;

  for (genvar k = GROUP_BITS - 1; k >= 0; k--) begin : g_stage
    localparam int STEP = 2 ** k;
    for (genvar j = 0; j < EXTENDED; j++) begin : g_bit
      if (j + STEP < EXTENDED) begin : g_shift
        assign shift_complete[k][j] = pointer_complete[k] ? shift_complete[k + 1][j + STEP] : shift_complete[k + 1][j];
        assign shift_exception[k][j] = pointer_exception[k] ? shift_exception[k + 1][j + STEP] : shift_exception[k + 1][j];
      end else begin : g_fill
        assign shift_complete[k][j] = !pointer_complete[k] && shift_complete[k + 1][j];
        assign shift_exception[k][j] = !pointer_exception[k] && shift_exception[k + 1][j];
      end
    end
  end

  // Window register
  always_ff @(posedge clk) begin
    if (reset) begin
      window_base <= '0;
      window_complete <= '0;
      window_exception <= '0;
    end else begin
      window_base <= pointer_complete;
      window_complete <= shift_complete[0][WINDOW-1:0];
      window_exception <= shift_exception[0][WINDOW-1:0];
    end
  end

endmodule
