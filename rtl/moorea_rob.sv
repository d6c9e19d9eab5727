// Moorea-ROB top: sequence ring, retirement, flush, registers and test
//
// The top draws group numbers, gathers the four partitions' completion
// windows to retire or flush the oldest group, and walks the ring after a
// flush. It also holds the PC and exception record SRAMs, the AHB slave, the
// TAP and the BIST control. Each cluster's micro-op writes, writebacks and
// freed registers go straight to its partition, u_bank0 to u_bank3.
module moorea_rob
  import rob_pkg::*;
(
  // Clocks and resets
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       hclk,
  input  logic                       hresetn,
  input  logic                       tck,
  input  logic                       trst_n,

  // Sequence ring
  output logic                       dispatch_ready,
  output logic [GROUP_BITS-1:0]      dispatch_group,
  input  logic                       dispatch_valid,
  input  logic [CLUSTERS-1:0]        dispatch_mask,
  input  logic [PC_BITS-1:0]         dispatch_pc,

  // Cluster 0
  input  logic                       dispatch_c0_valid,
  output logic                       dispatch_c0_ready,
  input  logic [GROUP_BITS-1:0]      dispatch_c0_group,
  input  logic [SLOTS-1:0]           dispatch_c0_uop_valid,
  input  logic [UOP_BITS-1:0]        dispatch_c0_uop0,
  input  logic [UOP_BITS-1:0]        dispatch_c0_uop1,
  input  logic [WRITEBACK_BITS-1:0]  writeback_c0_p0,
  input  logic [WRITEBACK_BITS-1:0]  writeback_c0_p1,
  input  logic [WRITEBACK_BITS-1:0]  writeback_c0_p2,
  input  logic [WRITEBACK_BITS-1:0]  writeback_c0_p3,
  output logic [SLOTS-1:0]           freelist_c0_valid,
  output logic [PREG_BITS-1:0]       freelist_c0_preg0,
  output logic [PREG_BITS-1:0]       freelist_c0_preg1,

  // Cluster 1
  input  logic                       dispatch_c1_valid,
  output logic                       dispatch_c1_ready,
  input  logic [GROUP_BITS-1:0]      dispatch_c1_group,
  input  logic [SLOTS-1:0]           dispatch_c1_uop_valid,
  input  logic [UOP_BITS-1:0]        dispatch_c1_uop0,
  input  logic [UOP_BITS-1:0]        dispatch_c1_uop1,
  input  logic [WRITEBACK_BITS-1:0]  writeback_c1_p0,
  input  logic [WRITEBACK_BITS-1:0]  writeback_c1_p1,
  input  logic [WRITEBACK_BITS-1:0]  writeback_c1_p2,
  input  logic [WRITEBACK_BITS-1:0]  writeback_c1_p3,
  output logic [SLOTS-1:0]           freelist_c1_valid,
  output logic [PREG_BITS-1:0]       freelist_c1_preg0,
  output logic [PREG_BITS-1:0]       freelist_c1_preg1,

  // Cluster 2
  input  logic                       dispatch_c2_valid,
  output logic                       dispatch_c2_ready,
  input  logic [GROUP_BITS-1:0]      dispatch_c2_group,
  input  logic [SLOTS-1:0]           dispatch_c2_uop_valid,
  input  logic [UOP_BITS-1:0]        dispatch_c2_uop0,
  input  logic [UOP_BITS-1:0]        dispatch_c2_uop1,
  input  logic [WRITEBACK_BITS-1:0]  writeback_c2_p0,
  input  logic [WRITEBACK_BITS-1:0]  writeback_c2_p1,
  input  logic [WRITEBACK_BITS-1:0]  writeback_c2_p2,
  input  logic [WRITEBACK_BITS-1:0]  writeback_c2_p3,
  output logic [SLOTS-1:0]           freelist_c2_valid,
  output logic [PREG_BITS-1:0]       freelist_c2_preg0,
  output logic [PREG_BITS-1:0]       freelist_c2_preg1,

  // Cluster 3
  input  logic                       dispatch_c3_valid,
  output logic                       dispatch_c3_ready,
  input  logic [GROUP_BITS-1:0]      dispatch_c3_group,
  input  logic [SLOTS-1:0]           dispatch_c3_uop_valid,
  input  logic [UOP_BITS-1:0]        dispatch_c3_uop0,
  input  logic [UOP_BITS-1:0]        dispatch_c3_uop1,
  input  logic [WRITEBACK_BITS-1:0]  writeback_c3_p0,
  input  logic [WRITEBACK_BITS-1:0]  writeback_c3_p1,
  input  logic [WRITEBACK_BITS-1:0]  writeback_c3_p2,
  input  logic [WRITEBACK_BITS-1:0]  writeback_c3_p3,
  output logic [SLOTS-1:0]           freelist_c3_valid,
  output logic [PREG_BITS-1:0]       freelist_c3_preg0,
  output logic [PREG_BITS-1:0]       freelist_c3_preg1,

  // Retired group
  output logic                       freelist_retire_valid,
  output logic [GROUP_BITS-1:0]      freelist_retire_group,

  // Flush
  output logic                       flush_valid,
  output logic [GROUP_BITS-1:0]      flush_group,
  output logic [PC_BITS-1:0]         flush_pc,
  output logic [1:0]                 flush_cluster,
  output logic                       flush_slot,
  output logic [CAUSE_BITS-1:0]      flush_cause,
  output logic [ADDRESS_BITS-1:0]    flush_address,

  // AHB-Lite slave
  input  logic                       hsel,
  input  logic [11:0]                haddr,
  input  logic [1:0]                 htrans,
  input  logic                       hwrite,
  input  logic [2:0]                 hsize,
  // Bursts are served as single transfers and protection is not checked.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                 hburst,
  input  logic [3:0]                 hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                hwdata,
  input  logic                       hready,
  output logic                       hreadyout,
  output logic                       hresp,
  output logic [31:0]                hrdata,

  // TAP
  input  logic                       tms,
  input  logic                       tdi,
  output logic                       tdo,

  // Scan
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  // Resets
  logic core_reset;
  logic ahb_reset;

  // Partition links
  logic                                  retire_valid;
  logic [GROUP_BITS-1:0]                 retire_group;
  logic [CLUSTERS-1:0][GROUP_BITS-1:0]   window_base;
  logic [CLUSTERS-1:0][WINDOW-1:0]       window_complete;
  logic [CLUSTERS-1:0][WINDOW-1:0]       window_exception;
  logic                                  flush_active;
  logic                                  walk_valid;
  logic [GROUP_BITS-1:0]                 walk_group;
  logic [CLUSTERS-1:0]                   walk_member;
  logic [CLUSTERS-1:0]                   walk_hold;
  logic [CLUSTERS-1:0]                   walk_busy;
  logic [CLUSTERS-1:0]                   exception_valid;
  logic [CLUSTERS-1:0][GROUP_BITS-1:0]   exception_group;
  logic [CLUSTERS-1:0]                   exception_slot;
  logic [CLUSTERS-1:0][CAUSE_BITS-1:0]   exception_cause;
  logic [CLUSTERS-1:0][ADDRESS_BITS-1:0] exception_address;
  logic [CLUSTERS-1:0][RECORD_ID_BITS-1:0] exception_id;
  logic [CLUSTERS-1:0]                   exception_ack_valid;
  logic [GROUP_BITS-1:0]                 exception_ack_group;
  logic                                  exception_ack_slot;
  logic [RECORD_ID_BITS-1:0]             exception_ack_id;
  logic                                  mbist_start;
  logic [CLUSTERS-1:0]                   bank_mbist_done;
  logic [CLUSTERS-1:0][1:0]              bank_mbist_fail;
  logic [CLUSTERS-1:0][SCAN_CHAINS-1:0]  bank_scan;

  // Ring
  logic                                  ring_empty;
  logic [GROUP_BITS:0]                   ring_count;
  logic                                  stall;
  logic                                  mask_write_valid;
  logic [GROUP_BITS-1:0]                 mask_write_group;
  logic [CLUSTERS-1:0]                   mask_write_mask;
  logic [DEPTH-1:0][CLUSTERS-1:0]        mask_table;

  // Retire and flush
  logic                                  retire_decision;
  logic                                  flush_decision;
  logic [GROUP_BITS-1:0]                 retire_pointer;
  logic                                  flush_resume;
  logic [GROUP_BITS-1:0]                 faulting_group;
  logic                                  flush_report_valid;
  logic [PC_BITS-1:0]                    flush_report_pc;
  logic [1:0]                            flush_report_cluster;
  logic                                  flush_report_slot;
  logic [CAUSE_BITS-1:0]                 flush_report_cause;
  logic [ADDRESS_BITS-1:0]               flush_report_address;

  // Flush port stage
  logic                                  flush_port_valid;
  logic [GROUP_BITS-1:0]                 flush_port_group;
  logic [PC_BITS-1:0]                    flush_port_pc;
  logic [1:0]                            flush_port_cluster;
  logic                                  flush_port_slot;
  logic [CAUSE_BITS-1:0]                 flush_port_cause;
  logic [ADDRESS_BITS-1:0]               flush_port_address;

  // Top SRAMs
  logic                                  pc_write_enable;
  logic [GROUP_BITS-1:0]                 pc_write_address;
  logic [UOP_BITS-1:0]                   pc_write_data;
  logic                                  pc_read_enable;
  logic [GROUP_BITS-1:0]                 pc_read_address;
  logic [UOP_BITS-1:0]                   pc_read_data;
  logic                                  record_write_enable;
  logic [GROUP_BITS-1:0]                 record_write_address;
  logic [UOP_BITS-1:0]                   record_write_data;
  logic                                  record_read_enable;
  logic [GROUP_BITS-1:0]                 record_read_address;
  logic [UOP_BITS-1:0]                   record_read_data;

  // Memory BIST
  logic                                  mbist_accept;
  logic                                  mbist_busy;
  logic [15:0]                           mbist_status;
  logic [15:0]                           tap_status;
  logic                                  tap_status_request;
  logic                                  tap_status_acknowledge;
  logic                                  mbist_start_ignored;
  // The control unit follows done alone, which the engine holds until the
  // next start.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                                  engine_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                  engine_done;
  logic [1:0]                            engine_fail;
  logic                                  engine_select;
  logic                                  engine_read_enable;
  logic [6:0]                            engine_read_address;
  logic                                  engine_write_enable;
  logic [6:0]                            engine_write_address;
  logic [63:0]                           engine_write_data;

  // Registers and TAP
  logic                                  control_enable;
  logic                                  mbist_command;
  logic                                  clear_command;
  logic                                  tap_request;
  logic [31:0]                           dispatched_count;
  logic [31:0]                           retired_count;
  logic [31:0]                           flush_count;
  logic [31:0]                           walked_count;
  logic [31:0]                           stall_count;

  rob_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  // hresetn is released in step with hclk, so the AHB slave takes it as its
  // synchronous reset directly and answers from the first edge after the rise.
  assign ahb_reset = !hresetn && !test_mode;

  // Partitions
  // The scan chains pass through the partitions in order. Top segments,
  // lockup latches and the scan_out flops are added by the layout flow.
  rob_bank u_bank0 (
    .clk(clk),
    .core_reset(core_reset),
    .dispatch_valid(dispatch_c0_valid),
    .dispatch_ready(dispatch_c0_ready),
    .dispatch_group(dispatch_c0_group),
    .dispatch_uop_valid(dispatch_c0_uop_valid),
    .dispatch_uop0(dispatch_c0_uop0),
    .dispatch_uop1(dispatch_c0_uop1),
    .writeback_p0(writeback_c0_p0),
    .writeback_p1(writeback_c0_p1),
    .writeback_p2(writeback_c0_p2),
    .writeback_p3(writeback_c0_p3),
    .freelist_valid(freelist_c0_valid),
    .freelist_preg0(freelist_c0_preg0),
    .freelist_preg1(freelist_c0_preg1),
    .retire_valid(retire_valid),
    .retire_group(retire_group),
    .window_base(window_base[0]),
    .window_complete(window_complete[0]),
    .window_exception(window_exception[0]),
    .flush_active(flush_active),
    .walk_valid(walk_valid),
    .walk_group(walk_group),
    .walk_member(walk_member[0]),
    .walk_hold(walk_hold[0]),
    .walk_busy(walk_busy[0]),
    .exception_valid(exception_valid[0]),
    .exception_group(exception_group[0]),
    .exception_slot(exception_slot[0]),
    .exception_cause(exception_cause[0]),
    .exception_address(exception_address[0]),
    .exception_id(exception_id[0]),
    .exception_ack_valid(exception_ack_valid[0]),
    .exception_ack_group(exception_ack_group),
    .exception_ack_slot(exception_ack_slot),
    .exception_ack_id(exception_ack_id),
    .mbist_start(mbist_start),
    .mbist_done(bank_mbist_done[0]),
    .mbist_fail(bank_mbist_fail[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(bank_scan[0])
  );

  rob_bank u_bank1 (
    .clk(clk),
    .core_reset(core_reset),
    .dispatch_valid(dispatch_c1_valid),
    .dispatch_ready(dispatch_c1_ready),
    .dispatch_group(dispatch_c1_group),
    .dispatch_uop_valid(dispatch_c1_uop_valid),
    .dispatch_uop0(dispatch_c1_uop0),
    .dispatch_uop1(dispatch_c1_uop1),
    .writeback_p0(writeback_c1_p0),
    .writeback_p1(writeback_c1_p1),
    .writeback_p2(writeback_c1_p2),
    .writeback_p3(writeback_c1_p3),
    .freelist_valid(freelist_c1_valid),
    .freelist_preg0(freelist_c1_preg0),
    .freelist_preg1(freelist_c1_preg1),
    .retire_valid(retire_valid),
    .retire_group(retire_group),
    .window_base(window_base[1]),
    .window_complete(window_complete[1]),
    .window_exception(window_exception[1]),
    .flush_active(flush_active),
    .walk_valid(walk_valid),
    .walk_group(walk_group),
    .walk_member(walk_member[1]),
    .walk_hold(walk_hold[1]),
    .walk_busy(walk_busy[1]),
    .exception_valid(exception_valid[1]),
    .exception_group(exception_group[1]),
    .exception_slot(exception_slot[1]),
    .exception_cause(exception_cause[1]),
    .exception_address(exception_address[1]),
    .exception_id(exception_id[1]),
    .exception_ack_valid(exception_ack_valid[1]),
    .exception_ack_group(exception_ack_group),
    .exception_ack_slot(exception_ack_slot),
    .exception_ack_id(exception_ack_id),
    .mbist_start(mbist_start),
    .mbist_done(bank_mbist_done[1]),
    .mbist_fail(bank_mbist_fail[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(bank_scan[0]),
    .scan_out(bank_scan[1])
  );

  rob_bank u_bank2 (
    .clk(clk),
    .core_reset(core_reset),
    .dispatch_valid(dispatch_c2_valid),
    .dispatch_ready(dispatch_c2_ready),
    .dispatch_group(dispatch_c2_group),
    .dispatch_uop_valid(dispatch_c2_uop_valid),
    .dispatch_uop0(dispatch_c2_uop0),
    .dispatch_uop1(dispatch_c2_uop1),
    .writeback_p0(writeback_c2_p0),
    .writeback_p1(writeback_c2_p1),
    .writeback_p2(writeback_c2_p2),
    .writeback_p3(writeback_c2_p3),
    .freelist_valid(freelist_c2_valid),
    .freelist_preg0(freelist_c2_preg0),
    .freelist_preg1(freelist_c2_preg1),
    .retire_valid(retire_valid),
    .retire_group(retire_group),
    .window_base(window_base[2]),
    .window_complete(window_complete[2]),
    .window_exception(window_exception[2]),
    .flush_active(flush_active),
    .walk_valid(walk_valid),
    .walk_group(walk_group),
    .walk_member(walk_member[2]),
    .walk_hold(walk_hold[2]),
    .walk_busy(walk_busy[2]),
    .exception_valid(exception_valid[2]),
    .exception_group(exception_group[2]),
    .exception_slot(exception_slot[2]),
    .exception_cause(exception_cause[2]),
    .exception_address(exception_address[2]),
    .exception_id(exception_id[2]),
    .exception_ack_valid(exception_ack_valid[2]),
    .exception_ack_group(exception_ack_group),
    .exception_ack_slot(exception_ack_slot),
    .exception_ack_id(exception_ack_id),
    .mbist_start(mbist_start),
    .mbist_done(bank_mbist_done[2]),
    .mbist_fail(bank_mbist_fail[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(bank_scan[1]),
    .scan_out(bank_scan[2])
  );

  rob_bank u_bank3 (
    .clk(clk),
    .core_reset(core_reset),
    .dispatch_valid(dispatch_c3_valid),
    .dispatch_ready(dispatch_c3_ready),
    .dispatch_group(dispatch_c3_group),
    .dispatch_uop_valid(dispatch_c3_uop_valid),
    .dispatch_uop0(dispatch_c3_uop0),
    .dispatch_uop1(dispatch_c3_uop1),
    .writeback_p0(writeback_c3_p0),
    .writeback_p1(writeback_c3_p1),
    .writeback_p2(writeback_c3_p2),
    .writeback_p3(writeback_c3_p3),
    .freelist_valid(freelist_c3_valid),
    .freelist_preg0(freelist_c3_preg0),
    .freelist_preg1(freelist_c3_preg1),
    .retire_valid(retire_valid),
    .retire_group(retire_group),
    .window_base(window_base[3]),
    .window_complete(window_complete[3]),
    .window_exception(window_exception[3]),
    .flush_active(flush_active),
    .walk_valid(walk_valid),
    .walk_group(walk_group),
    .walk_member(walk_member[3]),
    .walk_hold(walk_hold[3]),
    .walk_busy(walk_busy[3]),
    .exception_valid(exception_valid[3]),
    .exception_group(exception_group[3]),
    .exception_slot(exception_slot[3]),
    .exception_cause(exception_cause[3]),
    .exception_address(exception_address[3]),
    .exception_id(exception_id[3]),
    .exception_ack_valid(exception_ack_valid[3]),
    .exception_ack_group(exception_ack_group),
    .exception_ack_slot(exception_ack_slot),
    .exception_ack_id(exception_ack_id),
    .mbist_start(mbist_start),
    .mbist_done(bank_mbist_done[3]),
    .mbist_fail(bank_mbist_fail[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(bank_scan[2]),
    .scan_out(bank_scan[3])
  );
  assign scan_out = bank_scan[3];

  // Sequence ring
  rob_ring u_ring (
    .clk(clk),
    .reset(core_reset),
    .dispatch_valid(dispatch_valid),
    .dispatch_mask(dispatch_mask),
    .dispatch_pc(dispatch_pc),
    .dispatch_ready(dispatch_ready),
    .dispatch_group(dispatch_group),
    .retire_decision(retire_decision),
    .retire_valid(retire_valid),
    .flush_decision(flush_decision),
    .flush_active(flush_active),
    .flush_resume(flush_resume),
    .flush_group(faulting_group),
    .mbist_accept(mbist_accept),
    .mbist_busy(mbist_busy),
    .ring_empty(ring_empty),
    .ring_count(ring_count),
    .stall(stall),
    .mask_write_valid(mask_write_valid),
    .mask_write_group(mask_write_group),
    .mask_write_mask(mask_write_mask),
    .mask_table(mask_table),
    .pc_write_enable(pc_write_enable),
    .pc_write_address(pc_write_address),
    .pc_write_data(pc_write_data)
  );

  // Retirement
  rob_retire u_retire (
    .clk(clk),
    .reset(core_reset),
    .window_base(window_base),
    .window_complete(window_complete),
    .window_exception(window_exception),
    .mask_write_valid(mask_write_valid),
    .mask_write_group(mask_write_group),
    .mask_write_mask(mask_write_mask),
    .mask_table(mask_table),
    .flush_active(flush_active),
    .flush_resume(flush_resume),
    .mbist_busy(mbist_busy),
    .retire_decision(retire_decision),
    .flush_decision(flush_decision),
    .retire_pointer(retire_pointer),
    .retire_valid(retire_valid),
    .retire_group(retire_group)
  );

  assign freelist_retire_valid = retire_valid;
  assign freelist_retire_group = retire_group;

  // Flush
  rob_flush u_flush (
    .clk(clk),
    .reset(core_reset),
    .flush_decision(flush_decision),
    .retire_pointer(retire_pointer),
    .ring_count(ring_count),
    .mask_table(mask_table),
    .pc_read_enable(pc_read_enable),
    .pc_read_address(pc_read_address),
    .pc_read_data(pc_read_data),
    .record_read_enable(record_read_enable),
    .record_read_address(record_read_address),
    .record_read_data(record_read_data),
    .walk_hold(walk_hold),
    .walk_busy(walk_busy),
    .flush_active(flush_active),
    .walk_valid(walk_valid),
    .walk_group(walk_group),
    .walk_member(walk_member),
    .flush_resume(flush_resume),
    .flush_group(faulting_group),
    .flush_valid(flush_report_valid),
    .flush_pc(flush_report_pc),
    .flush_cluster(flush_report_cluster),
    .flush_slot(flush_report_slot),
    .flush_cause(flush_report_cause),
    .flush_address(flush_report_address)
  );

  // Flush port registers
  // This stage is placed in the channel next to the flush pins, at the far
  // end of the bottom arm, so the report crosses the arm in a cycle of its own.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      flush_port_valid <= 1'b0;
    end else begin
      flush_port_valid <= flush_report_valid;
    end
    flush_port_group <= faulting_group;
    flush_port_pc <= flush_report_pc;
    flush_port_cluster <= flush_report_cluster;
    flush_port_slot <= flush_report_slot;
    flush_port_cause <= flush_report_cause;
    flush_port_address <= flush_report_address;
  end

  assign flush_valid = flush_port_valid;
  assign flush_group = flush_port_group;
  assign flush_pc = flush_port_pc;
  assign flush_cluster = flush_port_cluster;
  assign flush_slot = flush_port_slot;
  assign flush_cause = flush_port_cause;
  assign flush_address = flush_port_address;

  // Exception records
  rob_exception_store u_exception_store (
    .clk(clk),
    .reset(core_reset),
    .exception_valid(exception_valid),
    .exception_group(exception_group),
    .exception_slot(exception_slot),
    .exception_cause(exception_cause),
    .exception_address(exception_address),
    .exception_id(exception_id),
    .retire_valid(retire_valid),
    .retire_group(retire_group),
    .clear_valid(mask_write_valid),
    .clear_group(mask_write_group),
    .ack_valid(exception_ack_valid),
    .ack_group(exception_ack_group),
    .ack_slot(exception_ack_slot),
    .ack_id(exception_ack_id),
    .record_write_enable(record_write_enable),
    .record_write_address(record_write_address),
    .record_write_data(record_write_data)
  );

  // Top SRAMs
  rob_sram_128x64 u_pc_store (
    .clk(clk),
    .scan_en(scan_en),
    .bist_select(engine_select),
    .read_enable(pc_read_enable),
    .read_address(pc_read_address),
    .read_data(pc_read_data),
    .write_enable(pc_write_enable),
    .write_address(pc_write_address),
    .write_data(pc_write_data),
    .bist_read_enable(engine_read_enable),
    .bist_read_address(engine_read_address),
    .bist_write_enable(engine_write_enable),
    .bist_write_address(engine_write_address),
    .bist_write_data(engine_write_data)
  );

  rob_sram_128x64 u_exception_sram (
    .clk(clk),
    .scan_en(scan_en),
    .bist_select(engine_select),
    .read_enable(record_read_enable),
    .read_address(record_read_address),
    .read_data(record_read_data),
    .write_enable(record_write_enable),
    .write_address(record_write_address),
    .write_data(record_write_data),
    .bist_read_enable(engine_read_enable),
    .bist_read_address(engine_read_address),
    .bist_write_enable(engine_write_enable),
    .bist_write_address(engine_write_address),
    .bist_write_data(engine_write_data)
  );

  // Memory BIST
  rob_mbist_engine u_mbist_engine (
    .clk(clk),
    .reset(core_reset),
    .start(mbist_start),
    .busy(engine_busy),
    .done(engine_done),
    .fail(engine_fail),
    .bist_select(engine_select),
    .read_enable(engine_read_enable),
    .read_address(engine_read_address),
    .write_enable(engine_write_enable),
    .write_address(engine_write_address),
    .write_data(engine_write_data),
    .read_data_0(pc_read_data),
    .read_data_1(record_read_data)
  );

  rob_mbist_control u_mbist_control (
    .clk(clk),
    .reset(core_reset),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .ahb_request(mbist_command),
    .tap_request(tap_request),
    .ring_empty(ring_empty),
    .flush_active(flush_active),
    .accept(mbist_accept),
    .busy(mbist_busy),
    .mbist_start(mbist_start),
    .bank_done(bank_mbist_done),
    .bank_fail(bank_mbist_fail),
    .top_done(engine_done),
    .top_fail(engine_fail),
    .status(mbist_status),
    .start_ignored(mbist_start_ignored),
    .tap_status(tap_status),
    .tap_status_request(tap_status_request),
    .tap_status_acknowledge(tap_status_acknowledge)
  );

  // Counters
  rob_counters u_counters (
    .clk(clk),
    .reset(core_reset),
    .control_enable(control_enable),
    .clear(clear_command),
    .dispatched(mask_write_valid),
    .retired(retire_valid),
    .flushed(flush_report_valid),
    .walked(walk_valid),
    .stalled(stall),
    .dispatched_count(dispatched_count),
    .retired_count(retired_count),
    .flush_count(flush_count),
    .walked_count(walked_count),
    .stall_count(stall_count)
  );

  // AHB slave
  rob_ahb u_ahb (
    .hclk(hclk),
    .ahb_reset(ahb_reset),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .control_enable(control_enable),
    .clk(clk),
    .core_reset(core_reset),
    .mbist_status(mbist_status),
    .start_ignored(mbist_start_ignored),
    .dispatched_count(dispatched_count),
    .retired_count(retired_count),
    .flush_count(flush_count),
    .walked_count(walked_count),
    .stall_count(stall_count),
    .mbist_command(mbist_command),
    .clear_command(clear_command)
  );

  // TAP
  rob_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_status(tap_status),
    .mbist_status_request(tap_status_request),
    .mbist_status_acknowledge(tap_status_acknowledge),
    .mbist_request(tap_request)
  );

endmodule
