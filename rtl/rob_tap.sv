// IEEE 1149.1 test access port
//
// A 16-state TAP controller with a 4-bit instruction register and the
// IDCODE, BYPASS, MBIST_START and MBIST_STATUS data registers. The state and
// instruction flops take trst_n asynchronously, because tck may stop. An
// Update-DR of MBIST_START with 1 raises a start request for one tck cycle,
// which the core clock side detects by its rising edge.
module rob_tap
  import rob_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic [15:0] mbist_status,
  output logic        mbist_request
);

  localparam logic [3:0] IDCODE_INSTRUCTION = 4'b0001;
  localparam logic [3:0] MBIST_START_INSTRUCTION = 4'b1000;
  localparam logic [3:0] MBIST_STATUS_INSTRUCTION = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        tap_reset_n;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [15:0] status_tck;
  logic        request_reset_n;
  logic        request_ready;
  logic        tdo_next;

  // test_mode holds every TAP reset off, so scan controls these flops.
  assign tap_reset_n = trst_n || test_mode;
  assign request_reset_n = (trst_n && rst_n) || test_mode;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      ir_shift <= IR_CAPTURE;
      instruction <= IDCODE_INSTRUCTION;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE_INSTRUCTION;
        CAPTURE_IR: ir_shift <= IR_CAPTURE;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: instruction <= ir_shift;
        default: begin
        end
      endcase
    end
  end

  // Data registers
  // One shift register serves all four, and its length follows the
  // instruction: 32 for IDCODE, 16 for MBIST_STATUS and 1 for the others.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE_INSTRUCTION: dr_shift <= IDCODE;
        MBIST_STATUS_INSTRUCTION: dr_shift <= {16'b0, status_tck};
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE_INSTRUCTION: dr_shift <= {tdi, dr_shift[31:1]};
        MBIST_STATUS_INSTRUCTION: dr_shift[15:0] <= {tdi, dr_shift[15:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // Status from the core clock domain
  rob_sync #(
    .WIDTH(16)
  ) u_status_sync (
    .clk(tck),
    .reset(!request_ready),
    .d(mbist_status),
    .q(status_tck)
  );

  // Start request
  // Its reset is asserted at once by trst_n or rst_n and released on tck, so
  // a core reset while tck is stopped leaves no request standing.
  rob_release_sync u_request_sync (
    .clk(tck),
    .reset_n(trst_n && rst_n),
    .test_mode(test_mode),
    .released(request_ready)
  );

  always_ff @(posedge tck or negedge request_reset_n) begin
    if (!request_reset_n) begin
      mbist_request <= 1'b0;
    end else begin
      mbist_request <= request_ready
                       && state == UPDATE_DR
                       && instruction == MBIST_START_INSTRUCTION
                       && dr_shift[0];
    end
  end

  // Test data out, on the falling edge
  always_comb begin
    case (state)
      SHIFT_DR: tdo_next = dr_shift[0];
      SHIFT_IR: tdo_next = ir_shift[0];
      default: tdo_next = 1'b0;
    endcase
  end

  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
