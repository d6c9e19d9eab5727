// Cluster partition of the reorder buffer
//
// The partition keeps the micro-ops of its cluster in two SRAMs, one per slot,
// and the written, complete, exception and recorded flags of every group in
// flip-flops. It sends the top a registered window of sixteen groups from its
// copy of the retire pointer, frees physical registers at retire and during
// the flush walk, and offers its oldest exception record.
module rob_bank
  import rob_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,

  input  logic                    dispatch_valid,
  output logic                    dispatch_ready,
  input  logic [GROUP_BITS-1:0]   dispatch_group,
  input  logic [SLOTS-1:0]        dispatch_uop_valid,
  input  logic [UOP_BITS-1:0]     dispatch_uop0,
  input  logic [UOP_BITS-1:0]     dispatch_uop1,

  input  logic [WRITEBACK_BITS-1:0] writeback_p0,
  input  logic [WRITEBACK_BITS-1:0] writeback_p1,
  input  logic [WRITEBACK_BITS-1:0] writeback_p2,
  input  logic [WRITEBACK_BITS-1:0] writeback_p3,

  output logic [SLOTS-1:0]        freelist_valid,
  output logic [PREG_BITS-1:0]    freelist_preg0,
  output logic [PREG_BITS-1:0]    freelist_preg1,

  input  logic                    retire_valid,
  input  logic [GROUP_BITS-1:0]   retire_group,
  output logic [GROUP_BITS-1:0]   window_base,
  output logic [WINDOW-1:0]       window_complete,
  output logic [WINDOW-1:0]       window_exception,

  input  logic                    flush_active,
  input  logic                    walk_valid,
  input  logic [GROUP_BITS-1:0]   walk_group,
  input  logic                    walk_member,
  output logic                    walk_hold,
  output logic                    walk_busy,

  output logic                    exception_valid,
  output logic [GROUP_BITS-1:0]   exception_group,
  output logic                    exception_slot,
  output logic [CAUSE_BITS-1:0]   exception_cause,
  output logic [ADDRESS_BITS-1:0] exception_address,
  output logic [RECORD_ID_BITS-1:0] exception_id,
  input  logic                    exception_ack_valid,
  input  logic [GROUP_BITS-1:0]   exception_ack_group,
  input  logic                    exception_ack_slot,
  input  logic [RECORD_ID_BITS-1:0] exception_ack_id,

  input  logic                    mbist_start,
  output logic                    mbist_done,
  output logic [1:0]              mbist_fail,

  input  logic                    scan_en,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int POINTER_COPIES = 3;

  logic                                           reset;
  logic                                           clear_all;
  logic                                           flush_active_registered;
  logic                                           retire_valid_registered;
  logic [GROUP_BITS-1:0]                          retire_group_registered;
  logic [POINTER_COPIES-1:0][GROUP_BITS-1:0]      pointer;
  logic [WRITEBACK_PORTS-1:0][WRITEBACK_BITS-1:0] writeback_port;
  logic [WRITEBACK_PORTS-1:0]                     writeback_valid;
  logic [WRITEBACK_PORTS-1:0]                     writeback_clock;
  logic [WRITEBACK_PORTS-1:0][WRITEBACK_BITS-1:0] writeback_word;
  logic [WRITEBACK_PORTS-1:0][GROUP_BITS-1:0]     writeback_group;
  logic [WRITEBACK_PORTS-1:0]                     writeback_slot;
  logic [WRITEBACK_PORTS-1:0]                     writeback_exception;
  logic [WRITEBACK_PORTS-1:0]                     writeback_taken;

  logic                                           write_valid;
  logic [GROUP_BITS-1:0]                          write_group;
  logic [SLOTS-1:0]                               write_slot_valid;
  logic [UOP_BITS-1:0]                            write_uop0;
  logic [UOP_BITS-1:0]                            write_uop1;

  logic [DEPTH-1:0][SLOTS-1:0]                    written;
  logic [DEPTH-1:0][SLOTS-1:0]                    complete;
  logic [DEPTH-1:0][SLOTS-1:0]                    exception;
  logic [DEPTH-1:0]                               recorded;

  logic                                           walk_issue_valid;
  logic [GROUP_BITS-1:0]                          walk_issue_group;
  logic                                           walk_issue_accept;
  logic                                           walk_in_release;
  logic                                           read_enable;
  logic [GROUP_BITS-1:0]                          read_group;
  logic [UOP_BITS-1:0]                            read_uop0;
  logic [UOP_BITS-1:0]                            read_uop1;

  logic                                           ack_valid;
  logic [GROUP_BITS-1:0]                          ack_group;
  logic                                           ack_slot;

  logic                                           mbist_start_registered;
  logic                                           mbist_busy;
  logic                                           bist_select;
  logic                                           bist_read_enable;
  logic [6:0]                                     bist_read_address;
  logic                                           bist_write_enable;
  logic [6:0]                                     bist_write_address;
  logic [63:0]                                    bist_write_data;

  // Control input registers
  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_active_registered <= 1'b0;
      retire_valid_registered <= 1'b0;
      mbist_start_registered <= 1'b0;
    end else begin
      flush_active_registered <= flush_active;
      retire_valid_registered <= retire_valid;
      mbist_start_registered <= mbist_start;
    end
  end

  // The pointer copy is the group after the last retire. It is held in three
  // equal registers, two for the window shifters and one for the exception
  // ordering, to split the fan-out of the critical window select.
  always_ff @(posedge clk) begin
    for (int c = 0; c < POINTER_COPIES; c++) begin
      if (reset) begin
        pointer[c] <= '0;
      end else if (retire_valid) begin
        pointer[c] <= (retire_group == GROUP_BITS'(DEPTH - 1)) ? '0 : retire_group + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    retire_group_registered <= retire_group;
  end

  assign clear_all = reset || mbist_busy;

  // Writeback input registers, data clock gated by the valid bit
  assign writeback_port[0] = writeback_p0;
  assign writeback_port[1] = writeback_p1;
  assign writeback_port[2] = writeback_p2;
  assign writeback_port[3] = writeback_p3;

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_valid <= '0;
    end else begin
      for (int p = 0; p < WRITEBACK_PORTS; p++) begin
        writeback_valid[p] <= writeback_port[p][WB_VALID];
      end
    end
  end

  for (genvar p = 0; p < WRITEBACK_PORTS; p++) begin : g_writeback
    logic [WRITEBACK_BITS-2:0] data;

    rob_clock_gate u_gate (
      .clk(clk),
      .enable(writeback_port[p][WB_VALID]),
      .test_enable(scan_en),
      .gated_clk(writeback_clock[p])
    );

    always_ff @(posedge writeback_clock[p]) begin
      data <= writeback_port[p][WB_VALID-1:0];
    end

    assign writeback_word[p] = {writeback_valid[p], data};
    assign writeback_group[p] = data[WB_GROUP_LSB +: GROUP_BITS];
    assign writeback_slot[p] = data[WB_SLOT];
    assign writeback_exception[p] = data[WB_EXCEPTION];
  end

  // Units
  rob_bank_dispatch u_dispatch (
    .clk(clk),
    .reset(reset),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .mbist_hold(mbist_busy || mbist_start_registered),
    .dispatch_valid(dispatch_valid),
    .dispatch_ready(dispatch_ready),
    .dispatch_group(dispatch_group),
    .dispatch_uop_valid(dispatch_uop_valid),
    .dispatch_uop0(dispatch_uop0),
    .dispatch_uop1(dispatch_uop1),
    .write_valid(write_valid),
    .write_group(write_group),
    .write_slot_valid(write_slot_valid),
    .write_uop0(write_uop0),
    .write_uop1(write_uop1)
  );

  rob_bank_status u_status (
    .clk(clk),
    .clear_all(clear_all),
    .write_valid(write_valid),
    .write_group(write_group),
    .write_slot_valid(write_slot_valid),
    .writeback_valid(writeback_valid),
    .writeback_group(writeback_group),
    .writeback_slot(writeback_slot),
    .writeback_exception(writeback_exception),
    .flush_active(flush_active_registered),
    .clear_valid(read_enable),
    .clear_group(read_group),
    .ack_valid(ack_valid),
    .ack_group(ack_group),
    .ack_slot(ack_slot),
    .written(written),
    .complete(complete),
    .exception(exception),
    .recorded(recorded),
    .writeback_taken(writeback_taken)
  );

  rob_bank_window u_window (
    .clk(clk),
    .reset(reset),
    .pointer_complete(pointer[0]),
    .pointer_exception(pointer[1]),
    .written(written),
    .complete(complete),
    .exception(exception),
    .recorded(recorded),
    .window_base(window_base),
    .window_complete(window_complete),
    .window_exception(window_exception)
  );

  rob_bank_walk u_walk (
    .clk(clk),
    .reset(reset),
    .reset_request(core_reset),
    .walk_valid(walk_valid),
    .walk_group(walk_group),
    .walk_member(walk_member),
    .written(written),
    .issue_accept(walk_issue_accept),
    .walk_in_release(walk_in_release),
    .issue_valid(walk_issue_valid),
    .issue_group(walk_issue_group),
    .walk_hold(walk_hold),
    .walk_busy(walk_busy)
  );

  rob_bank_release u_release (
    .clk(clk),
    .reset(reset),
    .retire_valid(retire_valid_registered),
    .retire_group(retire_group_registered),
    .walk_issue_valid(walk_issue_valid),
    .walk_issue_group(walk_issue_group),
    .walk_issue_accept(walk_issue_accept),
    .written(written),
    .read_enable(read_enable),
    .read_group(read_group),
    .read_uop0(read_uop0),
    .read_uop1(read_uop1),
    .walk_in_release(walk_in_release),
    .freelist_valid(freelist_valid),
    .freelist_preg0(freelist_preg0),
    .freelist_preg1(freelist_preg1)
  );

  rob_bank_exception u_exception (
    .clk(clk),
    .reset(reset),
    .clear_all(clear_all),
    .scan_en(scan_en),
    .pointer(pointer[2]),
    .retire_valid(retire_valid),
    .retire_group(retire_group),
    .writeback_taken(writeback_taken),
    .writeback_word(writeback_word),
    .clear_valid(read_enable),
    .clear_group(read_group),
    .exception_ack_valid(exception_ack_valid),
    .exception_ack_group(exception_ack_group),
    .exception_ack_slot(exception_ack_slot),
    .exception_ack_id(exception_ack_id),
    .ack_valid(ack_valid),
    .ack_group(ack_group),
    .ack_slot(ack_slot),
    .exception_valid(exception_valid),
    .exception_group(exception_group),
    .exception_slot(exception_slot),
    .exception_cause(exception_cause),
    .exception_address(exception_address),
    .exception_id(exception_id)
  );

  // Micro-op SRAMs, one per slot
  rob_sram_128x64 u_sram0 (
    .clk(clk),
    .scan_en(scan_en),
    .bist_select(bist_select),
    .read_enable(read_enable),
    .read_address(7'(read_group)),
    .read_data(read_uop0),
    .write_enable(write_valid && write_slot_valid[0]),
    .write_address(7'(write_group)),
    .write_data(write_uop0),
    .bist_read_enable(bist_read_enable),
    .bist_read_address(bist_read_address),
    .bist_write_enable(bist_write_enable),
    .bist_write_address(bist_write_address),
    .bist_write_data(bist_write_data)
  );

  rob_sram_128x64 u_sram1 (
    .clk(clk),
    .scan_en(scan_en),
    .bist_select(bist_select),
    .read_enable(read_enable),
    .read_address(7'(read_group)),
    .read_data(read_uop1),
    .write_enable(write_valid && write_slot_valid[1]),
    .write_address(7'(write_group)),
    .write_data(write_uop1),
    .bist_read_enable(bist_read_enable),
    .bist_read_address(bist_read_address),
    .bist_write_enable(bist_write_enable),
    .bist_write_address(bist_write_address),
    .bist_write_data(bist_write_data)
  );

  rob_mbist_engine u_mbist (
    .clk(clk),
    .reset(reset),
    .start(mbist_start_registered),
    .busy(mbist_busy),
    .done(mbist_done),
    .fail(mbist_fail),
    .bist_select(bist_select),
    .read_enable(bist_read_enable),
    .read_address(bist_read_address),
    .write_enable(bist_write_enable),
    .write_address(bist_write_address),
    .write_data(bist_write_data),
    .read_data_0(read_uop0),
    .read_data_1(read_uop1)
  );

  assign scan_out = '0;

endmodule
