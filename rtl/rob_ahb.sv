// AHB-Lite register slave
//
// ID and CONTROL live in hclk and answer without wait states. The core-domain
// registers are reached through a four-phase request and acknowledge between
// hclk and clk. The hclk side holds the request, address and data stable,
// and the clk side does the access and holds the read data stable until the
// request drops. Both ends are reset by either domain's reset, and a core
// reset before or during an access ends it with an ERROR response.
module rob_ahb
  import rob_pkg::*;
(
  input  logic        hclk,
  input  logic        ahb_reset,
  input  logic        hsel,
  // Only word accesses are served, so the byte lanes and the low address
  // bits carry nothing, and NONSEQ and SEQ are taken alike.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        control_enable,

  input  logic        clk,
  input  logic        core_reset,
  input  logic [15:0] mbist_status,
  input  logic        start_ignored,
  input  logic [31:0] dispatched_count,
  input  logic [31:0] retired_count,
  input  logic [31:0] flush_count,
  input  logic [31:0] walked_count,
  input  logic [31:0] stall_count,
  output logic        mbist_command,
  output logic        clear_command
);

  // Word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] COMMAND_WORD = 10'h002;
  localparam logic [9:0] MBIST_STATUS_WORD = 10'h003;
  localparam logic [9:0] DISPATCHED_WORD = 10'h004;
  localparam logic [9:0] RETIRED_WORD = 10'h005;
  localparam logic [9:0] FLUSHES_WORD = 10'h006;
  localparam logic [9:0] WALKED_WORD = 10'h007;
  localparam logic [9:0] STALLS_WORD = 10'h008;

  localparam logic [31:0] ID_VALUE = {AHB_ID_TAG, VERSION, 8'(DEPTH)};
  localparam logic [2:0] WORD_SIZE = 3'b010;

  typedef enum logic [1:0] {
    READY,
    ERROR,
    REQUEST,
    WAIT
  } state_t;

  state_t      state;
  logic        transfer;
  logic [9:0]  word;
  logic        core_word;
  logic        control_write;
  logic        control_value;
  logic [9:0]  pending_word;
  logic        pending_write;

  logic        core_reset_hclk;
  logic        ahb_reset_registered;
  logic        hclk_side_reset;
  logic        request;
  logic [9:0]  request_word;
  logic        request_write;
  logic [1:0]  request_command;
  logic        acknowledge_hclk;

  logic        ahb_reset_clk;
  logic        clk_side_reset;
  logic        request_clk;
  logic        acknowledge;
  logic [31:0] response_data;
  logic [31:0] core_read_value;

  // Reset crossings
  // The AHB reset comes straight from its port, so it is registered in hclk
  // before its synchronizer into clk, and the port reaches hclk flops only.
  rob_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(hclk),
    .reset(ahb_reset),
    .d(core_reset),
    .q(core_reset_hclk)
  );

  always_ff @(posedge hclk) begin
    ahb_reset_registered <= ahb_reset;
  end

  rob_sync #(
    .WIDTH(1)
  ) u_ahb_reset_sync (
    .clk(clk),
    .reset(core_reset),
    .d(ahb_reset_registered),
    .q(ahb_reset_clk)
  );

  assign hclk_side_reset = ahb_reset || core_reset_hclk;
  assign clk_side_reset = core_reset || ahb_reset_clk;

  // Address phase
  assign transfer = hsel && hready && htrans[1] && hreadyout;
  assign word = haddr[11:2];
  assign core_word = word >= COMMAND_WORD && word <= STALLS_WORD;

  // Data phase
  // A CONTROL write's data is forwarded to a read whose address phase ends
  // the write's data phase, because the register only changes at that edge.
  assign control_value = control_write ? hwdata[0] : control_enable;

  always_ff @(posedge hclk) begin
    if (ahb_reset) begin
      state <= READY;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      control_write <= 1'b0;
      control_enable <= 1'b1;
    end else begin
      if (control_write) begin
        control_enable <= hwdata[0];
      end
      control_write <= 1'b0;

      case (state)
        READY: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          hrdata <= '0;
          if (transfer) begin
            if (hsize != WORD_SIZE || (core_word && core_reset_hclk)) begin
              state <= ERROR;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (core_word) begin
              state <= REQUEST;
              hreadyout <= 1'b0;
            end else begin
              control_write <= hwrite && word == CONTROL_WORD;
              if (!hwrite && word == ID_WORD) begin
                hrdata <= ID_VALUE;
              end
              if (!hwrite && word == CONTROL_WORD) begin
                hrdata <= {31'b0, control_value};
              end
            end
          end
        end
        ERROR: begin
          state <= READY;
          hreadyout <= 1'b1;
          hresp <= 1'b1;
        end
        REQUEST: begin
          if (core_reset_hclk) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (!acknowledge_hclk) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_reset_hclk) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (acknowledge_hclk) begin
            state <= READY;
            hreadyout <= 1'b1;
            hrdata <= pending_write ? '0 : response_data;
          end
        end
        default: begin
          state <= READY;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      pending_word <= word;
      pending_write <= hwrite;
    end
  end

  // Request, hclk end
  // The request rises only after the previous acknowledge has dropped, and
  // address, direction and data stay fixed until the acknowledge is seen.
  always_ff @(posedge hclk) begin
    if (hclk_side_reset) begin
      request <= 1'b0;
    end else if (state == REQUEST && !acknowledge_hclk) begin
      request <= 1'b1;
    end else if (state == WAIT && acknowledge_hclk) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == REQUEST && !acknowledge_hclk) begin
      request_word <= pending_word;
      request_write <= pending_write;
      request_command <= hwdata[1:0];
    end
  end

  rob_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(hclk),
    .reset(hclk_side_reset),
    .d(acknowledge),
    .q(acknowledge_hclk)
  );

  // Request, clk end
  rob_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .reset(clk_side_reset),
    .d(request),
    .q(request_clk)
  );

  always_comb begin
    case (request_word)
      MBIST_STATUS_WORD: core_read_value = {15'b0, start_ignored, mbist_status};
      DISPATCHED_WORD: core_read_value = dispatched_count;
      RETIRED_WORD: core_read_value = retired_count;
      FLUSHES_WORD: core_read_value = flush_count;
      WALKED_WORD: core_read_value = walked_count;
      STALLS_WORD: core_read_value = stall_count;
      default: core_read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (clk_side_reset) begin
      acknowledge <= 1'b0;
      mbist_command <= 1'b0;
      clear_command <= 1'b0;
    end else begin
      mbist_command <= 1'b0;
      clear_command <= 1'b0;
      if (request_clk && !acknowledge) begin
        acknowledge <= 1'b1;
        if (request_write && request_word == COMMAND_WORD) begin
          mbist_command <= request_command[0];
          clear_command <= request_command[1];
        end
      end else if (!request_clk && acknowledge) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_clk && !acknowledge) begin
      response_data <= core_read_value;
    end
  end

endmodule
