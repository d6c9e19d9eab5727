// IEEE 1149.1 test access port
//
// A 16-state TAP controller with a 4-bit instruction register and the
// IDCODE, BYPASS, MBIST_START and MBIST_STATUS data registers. The state and
// instruction flops take trst_n asynchronously, because tck may stop. As
// 1149.1 asks, the instruction and the MBIST start request change on the
// falling edge of tck in Update-IR and Update-DR, so a start stands even when
// tck stops low right after that edge. The MBIST status comes from the core
// clock side over a toggle handshake, and Capture-DR takes only a word that
// the handshake has delivered.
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
  input  logic        mbist_status_request,
  output logic        mbist_status_acknowledge,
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
  logic        status_request_tck;
  logic        status_arrived;
  logic [15:0] status_tck;
  logic [15:0] status_word;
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

  // Instruction register, shift stage
  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      ir_shift <= IR_CAPTURE;
    end else begin
      case (state)
        CAPTURE_IR: ir_shift <= IR_CAPTURE;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        default: begin
        end
      endcase
    end
  end

  // Instruction register, update stage on the falling edge
  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      instruction <= IDCODE_INSTRUCTION;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE_INSTRUCTION;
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
        MBIST_STATUS_INSTRUCTION: dr_shift <= {16'b0, status_word};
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
  // The core clock side holds mbist_status from its toggle of the request
  // until our acknowledge returns. A toggle seen here and not yet acknowledged
  // therefore marks a stable word. It is loaded and acknowledged at once, and
  // a Capture-DR in that cycle takes it directly, which saves the cycle of the
  // load.
  rob_sync #(
    .WIDTH(1)
  ) u_status_request_sync (
    .clk(tck),
    .reset(!request_ready),
    .d(mbist_status_request),
    .q(status_request_tck)
  );

  assign status_arrived = request_ready && status_request_tck != mbist_status_acknowledge;

  // trst_n and rst_n clear the acknowledge at once, as they do the start
  // request. The core clock side leaves its reset within a few clk cycles, and
  // must not take an acknowledge left from before the reset for its first
  // transfer while tck is slow or stopped.
  always_ff @(posedge tck or negedge request_reset_n) begin
    if (!request_reset_n) begin
      mbist_status_acknowledge <= 1'b0;
    end else if (!request_ready) begin
      mbist_status_acknowledge <= 1'b0;
    end else if (status_arrived) begin
      mbist_status_acknowledge <= status_request_tck;
    end
  end

  always_ff @(posedge tck) begin
    if (!request_ready) begin
      status_tck <= '0;
    end else if (status_arrived) begin
      status_tck <= mbist_status;
    end
  end

  assign status_word = status_arrived ? mbist_status : status_tck;

  // Start request
  // Its reset is asserted at once by trst_n or rst_n and released on tck, so
  // a core reset while tck is stopped leaves no request standing. It is set on
  // the falling edge in Update-DR and cleared on the next falling edge.
  rob_release_sync u_request_sync (
    .clk(tck),
    .reset_n(trst_n && rst_n),
    .test_mode(test_mode),
    .released(request_ready)
  );

  always_ff @(negedge tck or negedge request_reset_n) begin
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
