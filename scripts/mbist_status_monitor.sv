// Prints every MBIST_STATUS read on the AHB and TAP ports of the bench
module mbist_status_monitor (
  input int          cycle,
  input logic        hclk,
  input logic        hresetn,
  input logic        hsel,
  input logic [1:0]  htrans,
  input logic [11:0] haddr,
  input logic        hwrite,
  input logic        hreadyout,
  input logic        hresp,
  input logic [31:0] hrdata,
  input logic        tck,
  input logic        trst_n,
  input logic        tms,
  input logic        tdi,
  input logic        tdo
);

  localparam logic [11:0] REG_MBIST_STATUS = 12'h00C;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  function automatic string decoded(input logic [15:0] status);
    string source = "AHB";
    string result = "fail";
    if (status[3]) source = "TAP";
    if (status[2]) result = "pass";
    if ($isunknown(status)) return "unknown";
    if (status[0]) return "busy";
    if (!status[1]) return "idle";
    return $sformatf("done, %s, started from %s, fail bits %b", result, source, status[13:4]);
  endfunction

  // AHB, sampled on the falling edge of hclk as the bench samples it
  bit data_phase = 1'b0;
  logic [11:0] data_address;
  logic data_write;
  always @(negedge hclk) begin
    if (!hresetn) data_phase = 1'b0;
    else if (data_phase && hreadyout === 1'b1) begin
      if (!data_write && data_address == REG_MBIST_STATUS && hresp === 1'b0)
        $display("STATUS cycle %0d: AHB reads %05h (%s%s)", cycle, hrdata[16:0], decoded(hrdata[15:0]),
                 hrdata[16] === 1'b1 ? ", a start was ignored" : "");
      data_phase = 1'b0;
    end
    if (hresetn && hsel === 1'b1 && htrans === 2'b10 && hreadyout === 1'b1) begin
      data_phase = 1'b1;
      data_address = haddr;
      data_write = hwrite;
    end
  end

  // TAP controller, shifted least significant bit first
  typedef enum logic [3:0] {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t next_state(input tap_state_t state, input logic mode);
    case (state)
      RESET: return mode ? RESET : IDLE;
      IDLE, UPDATE_DR, UPDATE_IR: return mode ? SELECT_DR : IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR, SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      SELECT_IR: return mode ? RESET : CAPTURE_IR;
      CAPTURE_IR, SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return RESET;
    endcase
  endfunction

  tap_state_t state = RESET;
  logic [3:0] instruction = IR_IDCODE;
  logic [3:0] instruction_shift;
  logic [15:0] data_shift;
  int data_bits = 0;
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state = RESET;
      instruction = IR_IDCODE;
    end
    else begin
      if (state == SHIFT_IR) instruction_shift = {tdi, instruction_shift[3:1]};
      if (state == SHIFT_DR) begin
        data_shift = {tdo, data_shift[15:1]};
        data_bits++;
      end
      state = next_state(state, tms);
      case (state)
        RESET: instruction = IR_IDCODE;
        CAPTURE_DR: data_bits = 0;
        UPDATE_IR: instruction = instruction_shift;
        UPDATE_DR:
          if (instruction == IR_MBIST_STATUS && data_bits == 16)
            $display("STATUS cycle %0d: TAP reads %04h (%s)", cycle, data_shift, decoded(data_shift));
        default: ;
      endcase
    end
  end

endmodule

bind moorea_rob_tb mbist_status_monitor status_monitor (.*);
