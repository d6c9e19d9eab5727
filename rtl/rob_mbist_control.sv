// Memory BIST start and status
//
// Start requests come from the COMMAND register and from the TAP. We take one
// only while the ring is empty, no flush runs and no run is busy, and the AHB
// request owns a run that both ask for in one cycle. A taken request pulses
// mbist_start to the four partitions and the top engine, and the run ends
// when all five have reported done after that start. The TAP reads the status
// through a copy that changes only between the transfers of a toggle
// handshake into tck.
module rob_mbist_control
  import rob_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           trst_n,
  input  logic                           test_mode,

  input  logic                           ahb_request,
  input  logic                           tap_request,
  input  logic                           ring_empty,
  input  logic                           flush_active,
  output logic                           accept,
  output logic                           busy,
  output logic                           mbist_start,

  input  logic [CLUSTERS-1:0]            bank_done,
  input  logic [CLUSTERS-1:0][1:0]       bank_fail,
  input  logic                           top_done,
  input  logic [1:0]                     top_fail,

  output logic [15:0]                    status,
  output logic                           start_ignored,

  output logic [15:0]                    tap_status,
  output logic                           tap_status_request,
  input  logic                           tap_status_acknowledge
);

  localparam int ENGINES = CLUSTERS + 1;

  logic                  tap_reset;
  logic                  tap_side_reset;
  logic                  tap_request_clk;
  logic [1:0]            tap_request_delay;
  logic                  tap_start;
  logic [ENGINES-1:0]    done_in;
  logic [SRAMS-1:0]      fail_in;
  logic [ENGINES-1:0]    armed;
  logic [ENGINES-1:0]    finished;
  logic                  source;
  logic                  done;
  logic                  pass;
  logic [SRAMS-1:0]      fail;
  logic                  tap_status_acknowledge_clk;

  // TAP request
  // Two extra stages put the request behind the synchronized trst_n, so a
  // request in flight when trst_n asserts is cleared here too.
  rob_reset_sync u_tap_reset_sync (
    .clk(clk),
    .reset_n(trst_n),
    .test_mode(test_mode),
    .reset(tap_reset)
  );

  assign tap_side_reset = reset || tap_reset;

  rob_sync #(
    .WIDTH(1)
  ) u_tap_request_sync (
    .clk(clk),
    .reset(tap_side_reset),
    .d(tap_request),
    .q(tap_request_clk)
  );

  always_ff @(posedge clk) begin
    if (tap_side_reset) begin
      tap_request_delay <= '0;
      tap_start <= 1'b0;
    end else begin
      tap_request_delay <= {tap_request_delay[0], tap_request_clk};
      tap_start <= tap_request_delay[0] && !tap_request_delay[1];
    end
  end

  // Engine results
  always_ff @(posedge clk) begin
    if (reset) begin
      done_in <= '0;
    end else begin
      done_in <= {top_done, bank_done};
    end
    fail_in <= {top_fail, bank_fail};
  end

  // Start
  assign accept = (ahb_request || tap_start) && ring_empty && !flush_active && !busy;

  // Start ignored
  always_ff @(posedge clk) begin
    if (reset || accept) begin
      start_ignored <= 1'b0;
    end else if (ahb_request || tap_start) begin
      start_ignored <= 1'b1;
    end
  end

  // An engine counts as finished only after its done has been seen low, so a
  // done held from the previous run is not taken for this one.
  always_ff @(posedge clk) begin
    if (reset) begin
      mbist_start <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      source <= 1'b0;
      fail <= '0;
      armed <= '0;
      finished <= '0;
    end else begin
      mbist_start <= accept;
      if (accept) begin
        busy <= 1'b1;
        done <= 1'b0;
        pass <= 1'b0;
        source <= !ahb_request;
        fail <= '0;
        armed <= '0;
        finished <= '0;
      end else if (busy) begin
        armed <= armed | ~done_in;
        finished <= finished | (armed & done_in);
        if (&finished) begin
          busy <= 1'b0;
          done <= 1'b1;
          pass <= fail_in == '0;
          fail <= fail_in;
        end
      end
    end
  end

  assign status = {2'b00, fail, source, pass, done, busy};

  // Status to the TAP
  // The copy takes a new status only while no transfer is outstanding, and
  // toggles the request with it. It then stays until the acknowledge comes
  // back, so the TAP never loads it while it changes.
  rob_sync #(
    .WIDTH(1)
  ) u_tap_acknowledge_sync (
    .clk(clk),
    .reset(tap_side_reset),
    .d(tap_status_acknowledge),
    .q(tap_status_acknowledge_clk)
  );

  always_ff @(posedge clk) begin
    if (tap_side_reset) begin
      tap_status <= '0;
      tap_status_request <= 1'b0;
    end else if (tap_status_request == tap_status_acknowledge_clk && tap_status != status) begin
      tap_status <= status;
      tap_status_request <= !tap_status_request;
    end
  end

endmodule
