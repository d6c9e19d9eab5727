// Self-checking top-level testbench of moorea_rob
module moorea_rob_tb;
  import rob_pkg::*;

  localparam int MAX_OPS = 4096;
  localparam int MAX_EXPECT = 4096;

  // Operation and result codes of the case files
  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_DRAW = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_WRITEBACK = 4'd3;
  localparam logic [3:0] OP_WAIT = 4'd4;
  localparam logic [3:0] OP_SETTLE = 4'd5;
  localparam logic [3:0] OP_WAIT_FLUSH = 4'd6;
  localparam logic [3:0] OP_COUNTERS = 4'd7;
  localparam logic [3:0] EXPECT_DRAW = 4'd1;
  localparam logic [3:0] EXPECT_RETIRE = 4'd2;
  localparam logic [3:0] EXPECT_FLUSH = 4'd3;
  localparam logic [3:0] EXPECT_FLUSH_ADDRESS = 4'd4;
  localparam logic [3:0] EXPECT_FREE = 4'd5;
  localparam logic [3:0] EXPECT_COUNTER = 4'd6;
  localparam logic [3:0] EXPECT_END = 4'd15;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h00C;
  localparam logic [11:0] REG_DISPATCHED = 12'h010;
  localparam logic [11:0] REG_RETIRED = 12'h014;
  localparam logic [11:0] REG_FLUSHES = 12'h018;
  localparam logic [11:0] REG_WALKED = 12'h01C;
  localparam logic [11:0] REG_STALLS = 12'h020;

  // Identification of revision 2
  localparam logic [7:0] REVISION = 8'h02;
  localparam logic [31:0] REVISION_IDCODE = 32'h24D5_2001;
  localparam logic [31:0] ID_VALUE = {16'h524F, REVISION, 8'(DEPTH)};

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic trst_n = 1'b1;
  real clk_period = 1.0667;
  real hclk_period = 2.5;
  real tck_period = 20.0;
  real drive_delay;
  bit tck_running = 1'b0;

  // Dispatch and micro-op writes
  logic dispatch_ready;
  logic [GROUP_BITS-1:0] dispatch_group;
  logic dispatch_valid = 1'b0;
  logic [CLUSTERS-1:0] dispatch_mask = '0;
  logic [PC_BITS-1:0] dispatch_pc = '0;
  logic write_valid [CLUSTERS];
  logic write_ready [CLUSTERS];
  logic [GROUP_BITS-1:0] write_group [CLUSTERS];
  logic [SLOTS-1:0] write_uop_valid [CLUSTERS];
  logic [UOP_BITS-1:0] write_uop [CLUSTERS][SLOTS];
  logic [WRITEBACK_BITS-1:0] writeback [CLUSTERS][WRITEBACK_PORTS];

  // Free list, retire and flush
  logic [SLOTS-1:0] free_valid [CLUSTERS];
  logic [PREG_BITS-1:0] free_register [CLUSTERS][SLOTS];
  logic freelist_retire_valid;
  logic [GROUP_BITS-1:0] freelist_retire_group;
  logic flush_valid;
  logic [GROUP_BITS-1:0] flush_group;
  logic [PC_BITS-1:0] flush_pc;
  logic [1:0] flush_cluster;
  logic flush_slot;
  logic [CAUSE_BITS-1:0] flush_cause;
  logic [ADDRESS_BITS-1:0] flush_address;

  // AHB, TAP and scan
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Single slave on the bus
  assign hready = hreadyout;

  moorea_rob dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .tck(tck),
    .trst_n(trst_n),
    .dispatch_ready(dispatch_ready),
    .dispatch_group(dispatch_group),
    .dispatch_valid(dispatch_valid),
    .dispatch_mask(dispatch_mask),
    .dispatch_pc(dispatch_pc),
    .dispatch_c0_valid(write_valid[0]),
    .dispatch_c0_ready(write_ready[0]),
    .dispatch_c0_group(write_group[0]),
    .dispatch_c0_uop_valid(write_uop_valid[0]),
    .dispatch_c0_uop0(write_uop[0][0]),
    .dispatch_c0_uop1(write_uop[0][1]),
    .dispatch_c1_valid(write_valid[1]),
    .dispatch_c1_ready(write_ready[1]),
    .dispatch_c1_group(write_group[1]),
    .dispatch_c1_uop_valid(write_uop_valid[1]),
    .dispatch_c1_uop0(write_uop[1][0]),
    .dispatch_c1_uop1(write_uop[1][1]),
    .dispatch_c2_valid(write_valid[2]),
    .dispatch_c2_ready(write_ready[2]),
    .dispatch_c2_group(write_group[2]),
    .dispatch_c2_uop_valid(write_uop_valid[2]),
    .dispatch_c2_uop0(write_uop[2][0]),
    .dispatch_c2_uop1(write_uop[2][1]),
    .dispatch_c3_valid(write_valid[3]),
    .dispatch_c3_ready(write_ready[3]),
    .dispatch_c3_group(write_group[3]),
    .dispatch_c3_uop_valid(write_uop_valid[3]),
    .dispatch_c3_uop0(write_uop[3][0]),
    .dispatch_c3_uop1(write_uop[3][1]),
    .writeback_c0_p0(writeback[0][0]),
    .writeback_c0_p1(writeback[0][1]),
    .writeback_c0_p2(writeback[0][2]),
    .writeback_c0_p3(writeback[0][3]),
    .writeback_c1_p0(writeback[1][0]),
    .writeback_c1_p1(writeback[1][1]),
    .writeback_c1_p2(writeback[1][2]),
    .writeback_c1_p3(writeback[1][3]),
    .writeback_c2_p0(writeback[2][0]),
    .writeback_c2_p1(writeback[2][1]),
    .writeback_c2_p2(writeback[2][2]),
    .writeback_c2_p3(writeback[2][3]),
    .writeback_c3_p0(writeback[3][0]),
    .writeback_c3_p1(writeback[3][1]),
    .writeback_c3_p2(writeback[3][2]),
    .writeback_c3_p3(writeback[3][3]),
    .freelist_c0_valid(free_valid[0]),
    .freelist_c0_preg0(free_register[0][0]),
    .freelist_c0_preg1(free_register[0][1]),
    .freelist_c1_valid(free_valid[1]),
    .freelist_c1_preg0(free_register[1][0]),
    .freelist_c1_preg1(free_register[1][1]),
    .freelist_c2_valid(free_valid[2]),
    .freelist_c2_preg0(free_register[2][0]),
    .freelist_c2_preg1(free_register[2][1]),
    .freelist_c3_valid(free_valid[3]),
    .freelist_c3_preg0(free_register[3][0]),
    .freelist_c3_preg1(free_register[3][1]),
    .freelist_retire_valid(freelist_retire_valid),
    .freelist_retire_group(freelist_retire_group),
    .flush_valid(flush_valid),
    .flush_group(flush_group),
    .flush_pc(flush_pc),
    .flush_cluster(flush_cluster),
    .flush_slot(flush_slot),
    .flush_cause(flush_cause),
    .flush_address(flush_address),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock generators
  // hclk_extra and tck_extra lengthen the next low phase once, so that the
  // status sweep can put an hclk or tck edge at an exact clk offset.
  real hclk_extra = 0.0;
  real tck_extra = 0.0;
  always #(clk_period / 2.0) clk = ~clk;
  always begin
    #(hclk_period / 2.0);
    hclk = ~hclk;
    if (!hclk && hclk_extra > 0.0) begin
      #(hclk_extra);
      hclk_extra = 0.0;
    end
  end
  always begin
    #(tck_period / 2.0);
    if (tck_running) tck = ~tck;
    else tck = 1'b0;
    if (!tck && tck_extra > 0.0) begin
      #(tck_extra);
      tck_extra = 0.0;
    end
  end

  // Error reporting
  int errors = 0;
  int cycle = 0;
  string test_name = "workload";

  task automatic step(input string label);
    $display("cycle %0d: %s", cycle, label);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Scoreboard state, kept by group number
  // Registers due on one cluster's free list. A retire captures them at once, because its entry can be
  // drawn and written again before they show.
  typedef struct {
    int group;
    int serial;
    bit walk;
    int due;
    bit captured;
    logic [SLOTS-1:0] lanes;
    logic [PREG_BITS-1:0] registers [SLOTS];
  } free_event_t;

  int trace_cycles = 0;
  bit checks_on = 1'b0;
  logic [7:0] reset_history = '0;
  int serial_count = 0;
  int draw_group_of [int];
  int draw_cycle_of [int];
  int write_cycle_of [int];
  bit serial_dead [int];

  bit live [DEPTH];
  int serial_of [DEPTH];
  logic [CLUSTERS-1:0] mask_of [DEPTH];
  logic [PC_BITS-1:0] pc_of [DEPTH];
  int draw_cycle [DEPTH];
  bit written [DEPTH][CLUSTERS];
  int write_cycle [DEPTH][CLUSTERS];
  logic [SLOTS-1:0] uop_valid_of [DEPTH][CLUSTERS];
  logic [UOP_BITS-1:0] uop_of [DEPTH][CLUSTERS][SLOTS];
  bit complete [DEPTH][CLUSTERS][SLOTS];
  bit faulted [DEPTH][CLUSTERS][SLOTS];
  logic [CAUSE_BITS-1:0] cause_of [DEPTH][CLUSTERS][SLOTS];
  logic [ADDRESS_BITS-1:0] address_of [DEPTH][CLUSTERS][SLOTS];
  int last_event [DEPTH];
  int walk_pending [DEPTH];
  int ring [$];
  free_event_t free_events [CLUSTERS][$];

  int next_group = 0;
  bit flush_window = 1'b0;
  int flush_cycle = 0;
  bit walk_opened = 1'b0;
  int walk_group = 0;
  int walked_in_flush = 0;
  int last_walk_free = 0;
  int last_retire_cycle = -100;
  int flush_count = 0;
  int ready_low_cycles = 0;
  int window_close_cycle = -100;

  // Counts as the bench sees them at the ports
  int dispatched_count = 0;
  int retired_count = 0;
  int flushes_count = 0;
  int walked_count = 0;
  int stalls_count = 0;
  bit counting = 1'b1;
  int total_retires = 0;
  int latency_exact = 0;
  int latency_other = 0;
  int latency_worst = 0;

  // MBIST runs seen as write_ready falling outside reset
  bit mbist_permitted = 1'b0;
  int mbist_runs = 0;
  bit mbist_active = 1'b0;
  bit previous_write_ready = 1'b1;

  // Cycles in which an MBIST run holds dispatch_ready low, from its fall with the ring empty and no flush
  // until it rises; STALLS leaves them out
  bit mbist_holds_ready = 1'b0;
  bit previous_dispatch_ready = 1'b0;
  int ready_holds = 0;
  real hold_start_time = 0.0;
  bit valid_at_hold_start = 1'b0;
  int held_stalls = 0;

  // The start-ignored flag (MBIST_STATUS bit 16) as the cases expect it; -1 where either value may show
  int start_ignored = 0;

  // Case logs
  bit logging = 1'b0;
  int log_base = 0;
  int log_retired [$];
  int log_flush_serial [$];
  logic [127:0] log_flush_record [$];
  logic [ADDRESS_BITS-1:0] log_flush_address [$];
  int log_free [CLUSTERS][SLOTS][$];

  // Last register shown on each free-list lane
  logic [PREG_BITS-1:0] shown_register [CLUSTERS][SLOTS];
  bit shown_known [CLUSTERS][SLOTS];

  function automatic bit core_held();
    return reset_history[4:2] == 3'b000;
  endfunction

  function automatic bit core_settling();
    return reset_history[6:0] != 7'h7F;
  endfunction

  // Registers that a micro-op frees, in lane order
  function automatic logic [SLOTS-1:0] lanes_of(input int group, input int cluster, input bit walk,
                                                 output logic [PREG_BITS-1:0] registers [SLOTS]);
    logic [SLOTS-1:0] lanes = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [UOP_BITS-1:0] word = uop_of[group][cluster][slot];
      registers[slot] = walk ? word[UOP_NEW_PREG_LSB +: PREG_BITS] : word[UOP_OLD_PREG_LSB +: PREG_BITS];
      if (uop_valid_of[group][cluster][slot] && word[UOP_DEST_VALID]) lanes[slot] = 1'b1;
    end
    return lanes;
  endfunction

  task automatic clear_scoreboard();
    ring.delete();
    for (int cluster = 0; cluster < CLUSTERS; cluster++) free_events[cluster].delete();
    for (int group = 0; group < DEPTH; group++) begin
      if (live[group]) serial_dead[serial_of[group]] = 1'b1;
      live[group] = 1'b0;
      walk_pending[group] = 0;
    end
    next_group = 0;
    flush_window = 1'b0;
    walk_opened = 1'b0;
    dispatched_count = 0;
    retired_count = 0;
    flushes_count = 0;
    walked_count = 0;
    stalls_count = 0;
    mbist_active = 1'b0;
  endtask

  // Port monitor, once a cycle at the falling edge of clk
  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_history <= {reset_history[6:0], rst_n};
  end

  task automatic check_known();
    if ($isunknown(dispatch_ready)) fail("dispatch_ready is X");
    if (dispatch_ready === 1'b1 && $isunknown(dispatch_group)) fail("dispatch_group is X");
    if ($isunknown(freelist_retire_valid)) fail("freelist_retire_valid is X");
    if (freelist_retire_valid === 1'b1 && $isunknown(freelist_retire_group)) fail("freelist_retire_group is X");
    if ($isunknown(flush_valid)) fail("flush_valid is X");
    if (flush_valid === 1'b1 && $isunknown({flush_group, flush_pc, flush_cluster, flush_slot, flush_cause, flush_address}))
      fail("flush record is X");
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if ($isunknown(write_ready[cluster])) fail($sformatf("dispatch_c%0d_ready is X", cluster));
      if ($isunknown(free_valid[cluster])) fail($sformatf("freelist_c%0d_valid is X", cluster));
      for (int slot = 0; slot < SLOTS; slot++)
        if (free_valid[cluster][slot] === 1'b1 && $isunknown(free_register[cluster][slot]))
          fail($sformatf("freelist_c%0d_preg%0d is X", cluster, slot));
    end
    if (hresetn === 1'b1 && $isunknown({hreadyout, hresp})) fail("hreadyout or hresp is X");
  endtask

  task automatic monitor_retire();
    int group = int'(freelist_retire_group);
    int ready_by;
    int latency;
    if (freelist_retire_valid !== 1'b1) return;
    if (core_held()) begin
      fail("retire during core reset");
      return;
    end
    if (ring.size() == 0 || ring[0] != group) begin
      fail($sformatf("retire of group %0d, oldest is %0d", group, ring.size() ? ring[0] : -1));
      return;
    end
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if (!mask_of[group][cluster]) continue;
      if (!written[group][cluster]) fail($sformatf("group %0d retired without its cluster %0d write", group, cluster));
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!uop_valid_of[group][cluster][slot]) continue;
        if (!complete[group][cluster][slot])
          fail($sformatf("group %0d retired before cluster %0d slot %0d completed", group, cluster, slot));
        if (faulted[group][cluster][slot])
          fail($sformatf("group %0d retired with an exception in cluster %0d slot %0d", group, cluster, slot));
      end
    end

    // Completion to retire latency through the ports
    latency = cycle - last_event[group];
    ready_by = last_event[group] + 4;
    if (last_retire_cycle + 1 > ready_by) ready_by = last_retire_cycle + 1;
    if (latency < 4) fail($sformatf("group %0d retired %0d cycles after its last completion", group, latency));
    if (cycle > ready_by + 2) fail($sformatf("group %0d retired at cycle %0d, due by %0d", group, cycle, ready_by));
    if (last_retire_cycle <= last_event[group] + 3 && !core_settling()) begin
      if (latency == 4) latency_exact++;
      else begin
        latency_other++;
        fail($sformatf("group %0d: completion to retire took %0d cycles, not 4", group, latency));
      end
      if (latency > latency_worst) latency_worst = latency;
    end
    last_retire_cycle = cycle;

    void'(ring.pop_front());
    live[group] = 1'b0;
    serial_dead[serial_of[group]] = 1'b1;
    if (counting) retired_count++;
    total_retires++;
    if (logging) log_retired.push_back(serial_of[group] - log_base);
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      if (mask_of[group][cluster]) begin
        free_event_t retired;
        retired.group = group;
        retired.serial = serial_of[group];
        retired.walk = 1'b0;
        retired.due = cycle + 3;
        retired.captured = 1'b1;
        retired.lanes = lanes_of(group, cluster, 1'b0, retired.registers);
        free_events[cluster].push_back(retired);
      end
  endtask

  // Every group from the faulting one to the youngest is walked
  task automatic open_walk();
    walked_in_flush = ring.size();
    walk_group = ring[0];
    foreach (ring[position]) begin
      int walked = ring[position];
      for (int cluster = 0; cluster < CLUSTERS; cluster++)
        if (mask_of[walked][cluster]) begin
          free_event_t flushed;
          flushed.group = walked;
          flushed.serial = serial_of[walked];
          flushed.walk = 1'b1;
          flushed.due = 0;
          flushed.captured = 1'b0;
          free_events[cluster].push_back(flushed);
          walk_pending[walked]++;
        end
      live[walked] = 1'b0;
      serial_dead[serial_of[walked]] = 1'b1;
      if (counting) walked_count++;
    end
    ring.delete();
    walk_opened = 1'b1;
    flush_window = 1'b1;
    last_walk_free = cycle;
  endtask

  task automatic monitor_flush();
    int group = int'(flush_group);
    int record_cluster = -1;
    int record_slot = -1;
    bit all_complete = 1'b1;
    if (flush_valid !== 1'b1) return;
    if (core_held()) begin
      fail("flush during core reset");
      return;
    end
    if (!walk_opened) begin
      if (ring.size() == 0 || ring[0] != group) begin
        fail($sformatf("flush of group %0d, oldest is %0d", group, ring.size() ? ring[0] : -1));
        return;
      end
      open_walk();
    end
    else if (walk_group != group) fail($sformatf("flush of group %0d after the walk of group %0d began", group, walk_group));
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if (!mask_of[group][cluster]) continue;
      if (!written[group][cluster]) all_complete = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!uop_valid_of[group][cluster][slot]) continue;
        if (!complete[group][cluster][slot]) all_complete = 1'b0;
        if (faulted[group][cluster][slot] && record_cluster < 0) begin
          record_cluster = cluster;
          record_slot = slot;
        end
      end
    end
    if (!all_complete) fail($sformatf("group %0d flushed before every slot completed", group));
    if (record_cluster < 0) fail($sformatf("group %0d flushed with no exception", group));
    else begin
      if (flush_cluster != 2'(record_cluster) || flush_slot != 1'(record_slot))
        fail($sformatf("flush record of cluster %0d slot %0d, expected cluster %0d slot %0d",
                       flush_cluster, flush_slot, record_cluster, record_slot));
      else if (flush_cause != cause_of[group][record_cluster][record_slot] ||
               flush_address != address_of[group][record_cluster][record_slot])
        fail($sformatf("flush cause %0h address %0h, expected %0h %0h", flush_cause, flush_address,
                       cause_of[group][record_cluster][record_slot], address_of[group][record_cluster][record_slot]));
    end
    if (flush_pc != pc_of[group]) fail($sformatf("flush PC %0h, expected %0h", flush_pc, pc_of[group]));
    if (cycle < last_event[group] + 4) fail($sformatf("group %0d flushed %0d cycles after its last completion",
                                                      group, cycle - last_event[group]));
    if (logging) begin
      log_flush_serial.push_back(serial_of[group] - log_base);
      log_flush_record.push_back({flush_cause, flush_cluster, flush_slot, 16'(walked_in_flush), flush_pc});
      log_flush_address.push_back(flush_address);
    end
    walk_opened = 1'b0;
    if (counting) flushes_count++;
    flush_count++;
    flush_cycle = cycle;
    if (last_walk_free < cycle) last_walk_free = cycle;
    next_group = group;
  endtask

  task automatic monitor_free();
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      logic [PREG_BITS-1:0] registers [SLOTS];
      logic [SLOTS-1:0] lanes;
      free_event_t head;
      bit resolved = 1'b0;

      // Events that free nothing leave no trace at the port
      while (free_events[cluster].size() > 0) begin
        head = free_events[cluster][0];
        if (head.walk && !written[head.group][cluster]) break;
        if (head.captured) begin
          lanes = head.lanes;
          registers = head.registers;
        end
        else lanes = lanes_of(head.group, cluster, head.walk, registers);
        if (lanes != '0) begin
          resolved = 1'b1;
          break;
        end
        void'(free_events[cluster].pop_front());
        if (head.walk) walk_pending[head.group]--;
      end
      if (resolved && !head.walk && cycle > head.due && !core_settling()) begin
        fail($sformatf("cluster %0d: registers of retired group %0d missing in cycle %0d", cluster, head.group, head.due));
        void'(free_events[cluster].pop_front());
        continue;
      end
      if (free_valid[cluster] === '0) continue;
      if (!resolved && free_events[cluster].size() == 0 && !walk_opened && flush_due()) begin
        open_walk();
        cluster--;
        continue;
      end
      if (core_held()) begin
        fail($sformatf("cluster %0d frees registers during core reset", cluster));
        continue;
      end
      if (!resolved) begin
        if (free_events[cluster].size() > 0)
          fail($sformatf("cluster %0d frees before the write of walked group %0d arrived", cluster,
                         free_events[cluster][0].group));
        else fail($sformatf("cluster %0d frees %b %0d %0d with nothing due", cluster, free_valid[cluster],
                            free_register[cluster][0], free_register[cluster][1]));
        continue;
      end
      if (!head.walk && cycle != head.due) begin
        fail($sformatf("cluster %0d: group %0d registers in cycle %0d, due in %0d", cluster, head.group, cycle, head.due));
      end
      if (free_valid[cluster] !== lanes)
        fail($sformatf("cluster %0d group %0d %s: valid %b, expected %b", cluster, head.group,
                       head.walk ? "walk" : "retire", free_valid[cluster], lanes));
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!lanes[slot]) continue;
        if (free_register[cluster][slot] !== registers[slot])
          fail($sformatf("cluster %0d group %0d slot %0d frees %0d, expected %0d", cluster, head.group, slot,
                         free_register[cluster][slot], registers[slot]));
        if (logging) log_free[cluster][slot].push_back(int'(free_register[cluster][slot]));
      end
      void'(free_events[cluster].pop_front());
      if (head.walk) begin
        walk_pending[head.group]--;
        last_walk_free = cycle;
      end
    end
  endtask

  // A free-list lane keeps its last freed register while its valid bit is low
  task automatic monitor_free_hold();
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (core_settling()) shown_known[cluster][slot] = 1'b0;
        else if (free_valid[cluster][slot] === 1'b1) begin
          shown_register[cluster][slot] = free_register[cluster][slot];
          shown_known[cluster][slot] = 1'b1;
        end
        else if (shown_known[cluster][slot] && free_register[cluster][slot] !== shown_register[cluster][slot])
          fail($sformatf("freelist_c%0d_preg%0d changed to %0d with its valid bit low, last freed %0d", cluster, slot,
                         free_register[cluster][slot], shown_register[cluster][slot]));
      end
  endtask

  // The oldest group is complete and has faulted, so a flush is on its way
  function automatic bit flush_due();
    int group;
    if (ring.size() == 0) return 1'b0;
    group = ring[0];
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      for (int slot = 0; slot < SLOTS; slot++)
        if (faulted[group][cluster][slot]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic monitor_dispatch();
    int group = int'(dispatch_group);
    bit pending_walk = 1'b0;
    if (dispatch_ready === 1'b1 || core_settling()) mbist_holds_ready = 1'b0;
    else if (previous_dispatch_ready && ring.size() == 0 && !flush_window) begin
      mbist_holds_ready = 1'b1;
      ready_holds++;
      hold_start_time = $realtime - clk_period / 2.0;
      valid_at_hold_start = dispatch_valid;
    end
    previous_dispatch_ready = dispatch_ready === 1'b1;
    if (dispatch_valid && dispatch_ready !== 1'b1 && mbist_holds_ready) held_stalls++;
    if (dispatch_valid && dispatch_ready !== 1'b1 && counting && !core_held() && !mbist_holds_ready) stalls_count++;

    if (dispatch_ready === 1'b1) begin
      if (core_held()) fail("dispatch_ready during core reset");
      if (walk_opened) fail("dispatch_ready rose before flush_valid");
      if (flush_window) begin
        for (int cluster = 0; cluster < CLUSTERS; cluster++)
          for (int position = 0; position < free_events[cluster].size(); position++)
            if (free_events[cluster][position].walk) pending_walk = 1'b1;
        if (pending_walk) fail("dispatch_ready rose before the walk ended");
        if (cycle - last_walk_free < FLUSH_HOLDOFF)
          fail($sformatf("dispatch_ready rose %0d cycles after the last walk step", cycle - last_walk_free));
        if (group != next_group) fail($sformatf("first group after the flush is %0d, expected %0d", group, next_group));
        flush_window = 1'b0;
        window_close_cycle = cycle;
      end
      if (mbist_active) fail("dispatch_ready during MBIST");
      if (group != next_group && !core_settling())
        fail($sformatf("dispatch_group shows %0d, expected %0d", group, next_group));
    end

    // Ready must return once nothing holds it low
    if (dispatch_ready === 1'b0 && !core_settling() && !flush_window && !mbist_permitted && !flush_due() &&
        ring.size() < DEPTH - 1 && cycle - window_close_cycle > 2) ready_low_cycles++;
    else ready_low_cycles = 0;
    if (ready_low_cycles == 4) fail($sformatf("dispatch_ready low with %0d groups in the ring", ring.size()));

    if (!(dispatch_valid && dispatch_ready === 1'b1)) return;
    if (dispatch_mask == '0) fail("bench drew a group with an empty mask");
    if (ring.size() >= DEPTH) fail("group drawn while the ring holds DEPTH groups");
    if (live[group] || walk_pending[group] != 0) fail($sformatf("group %0d drawn while still in use", group));
    if (next_group >= 0 && group != next_group) fail($sformatf("group %0d drawn, expected %0d", group, next_group));
    next_group = (group + 1) % DEPTH;
    live[group] = 1'b1;
    serial_of[group] = serial_count;
    mask_of[group] = dispatch_mask;
    pc_of[group] = dispatch_pc;
    draw_cycle[group] = cycle;
    last_event[group] = cycle;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      written[group][cluster] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        complete[group][cluster][slot] = 1'b0;
        faulted[group][cluster][slot] = 1'b0;
      end
    end
    ring.push_back(group);
    draw_group_of[serial_count] = group;
    draw_cycle_of[serial_count] = cycle;
    serial_count++;
    if (counting) dispatched_count++;
  endtask

  task automatic monitor_writes();
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      int group = int'(write_group[cluster]);
      if (write_ready[cluster] === 1'b0 && !core_settling() && !mbist_permitted)
        fail($sformatf("dispatch_c%0d_ready low outside reset and MBIST", cluster));
      if (!(write_valid[cluster] && write_ready[cluster] === 1'b1)) continue;
      if (core_held()) fail($sformatf("cluster %0d write accepted during core reset", cluster));
      if (!live[group] && walk_pending[group] == 0) begin
        fail($sformatf("bench wrote group %0d to cluster %0d, not in the ring", group, cluster));
        continue;
      end
      if (!mask_of[group][cluster] || written[group][cluster] || draw_cycle[group] >= cycle)
        fail($sformatf("bench wrote group %0d to cluster %0d twice, early or outside its mask", group, cluster));
      written[group][cluster] = 1'b1;
      write_cycle[group][cluster] = cycle;
      write_cycle_of[serial_of[group] * CLUSTERS + cluster] = cycle;
      uop_valid_of[group][cluster] = write_uop_valid[cluster];
      for (int slot = 0; slot < SLOTS; slot++) uop_of[group][cluster][slot] = write_uop[cluster][slot];
      if (cycle > last_event[group]) last_event[group] = cycle;
    end
  endtask

  // A writeback counts only for a live group whose slot was written in an earlier cycle
  task automatic monitor_writebacks();
    if (core_held()) return;
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      for (int port = 0; port < WRITEBACK_PORTS; port++) begin
        logic [WRITEBACK_BITS-1:0] word = writeback[cluster][port];
        int group = int'(word[WB_GROUP_LSB +: GROUP_BITS]);
        int slot = int'(word[WB_SLOT]);
        if (!word[WB_VALID]) continue;
        if (!live[group] || !written[group][cluster] || !uop_valid_of[group][cluster][slot]) continue;
        if (write_cycle[group][cluster] >= cycle) continue;
        if (!complete[group][cluster][slot] || (word[WB_EXCEPTION] && !faulted[group][cluster][slot]))
          last_event[group] = cycle;
        complete[group][cluster][slot] = 1'b1;
        if (word[WB_EXCEPTION] && !faulted[group][cluster][slot]) begin
          faulted[group][cluster][slot] = 1'b1;
          cause_of[group][cluster][slot] = word[WB_CAUSE_LSB +: CAUSE_BITS];
          address_of[group][cluster][slot] = word[WB_ADDRESS_LSB +: ADDRESS_BITS];
        end
      end
  endtask

  task automatic monitor_mbist();
    bit ready_now = write_ready[0] === 1'b1;
    if (core_settling()) begin
      previous_write_ready = 1'b1;
      return;
    end
    if (previous_write_ready && !ready_now) begin
      mbist_runs++;
      mbist_active = 1'b1;
      if (!mbist_permitted) fail("an MBIST run started where none may");
      if (ring.size() != 0) fail($sformatf("MBIST started with %0d groups in the ring", ring.size()));
    end
    if (!previous_write_ready && ready_now) mbist_active = 1'b0;
    for (int cluster = 1; cluster < CLUSTERS; cluster++)
      if (write_ready[cluster] !== write_ready[0] && !mbist_permitted)
        fail("partitions disagree on dispatch ready");
    previous_write_ready = ready_now;
  endtask

  // An exception on a complete slot of a group that is about to retire may come before or after the retire
  // decision, and the order is free. A port test names that writeback here, and a retire then drops it.
  bit race_armed = 1'b0;
  int race_group;
  int race_cluster;
  int race_slot;
  int race_last_event;

  task automatic resolve_race();
    if (!race_armed) return;
    if (freelist_retire_valid === 1'b1 && int'(freelist_retire_group) == race_group) begin
      faulted[race_group][race_cluster][race_slot] = 1'b0;
      last_event[race_group] = race_last_event;
      race_armed = 1'b0;
    end
    else if (flush_valid === 1'b1 || core_held()) race_armed = 1'b0;
  endtask

  // Flushes as the ports show them, for the port tests
  typedef struct {
    int cycle;
    int group;
    int cluster;
    int slot;
    logic [CAUSE_BITS-1:0] cause;
    logic [ADDRESS_BITS-1:0] address;
  } flush_seen_t;
  flush_seen_t flushes_seen [$];

  always @(negedge clk) begin
    if (flush_valid === 1'b1) begin
      flush_seen_t seen;
      seen.cycle = cycle;
      seen.group = int'(flush_group);
      seen.cluster = int'(flush_cluster);
      seen.slot = int'(flush_slot);
      seen.cause = flush_cause;
      seen.address = flush_address;
      flushes_seen.push_back(seen);
    end
  end

  initial begin
    for (int group = 0; group < DEPTH; group++) begin
      live[group] = 1'b0;
      walk_pending[group] = 0;
    end
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      for (int slot = 0; slot < SLOTS; slot++) shown_known[cluster][slot] = 1'b0;
    forever begin
      @(negedge clk);
      if (reset_history == 8'hFF) checks_on = 1'b1;
      if (trace_cycles > 0 && cycle < trace_cycles)
        $display("%0d: rst %b ready %b group %0d valid %b | wr %b%b%b%b rdy %b%b%b%b | wb0 %h | retire %b %0d | flush %b | free0 %b | ring %0d",
                 cycle, rst_n, dispatch_ready, dispatch_group, dispatch_valid, write_valid[0], write_valid[1],
                 write_valid[2], write_valid[3], write_ready[0], write_ready[1], write_ready[2], write_ready[3],
                 writeback[0][0], freelist_retire_valid, freelist_retire_group, flush_valid, free_valid[0], ring.size());
      if (!checks_on) continue;
      check_known();
      if (core_held() && reset_history[5] == 1'b1) begin
        clear_scoreboard();
        last_retire_cycle = -100;
      end
      resolve_race();
      monitor_retire();
      monitor_flush();
      monitor_free();
      monitor_free_hold();
      monitor_dispatch();
      monitor_writes();
      monitor_writebacks();
      monitor_mbist();
    end
  end

  // Stimulus channels: draws, one write channel per cluster, writeback bundles
  logic [127:0] draw_queue [$];
  logic [127:0] write_queue [CLUSTERS][$];
  logic [127:0] writeback_queue [$];
  int serial_base = 0;
  bit draw_busy = 1'b0;
  bit write_busy [CLUSTERS];
  bit writeback_busy = 1'b0;
  bit stale_writebacks = 1'b0;
  bit draw_after_start = 1'b0;
  logic [31:0] group_requests [$];
  int generated = 0;

  // Transfers seen at the last falling edge
  bit dispatch_fired = 1'b0;
  bit write_fired [CLUSTERS];
  always @(negedge clk) begin
    dispatch_fired <= dispatch_valid && dispatch_ready === 1'b1;
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      write_fired[cluster] <= write_valid[cluster] && write_ready[cluster] === 1'b1;
  end

  function automatic logic [UOP_BITS-1:0] uop_word(input int serial, input int cluster, input int slot,
                                                    input logic [21:0] low);
    logic [31:0] pattern = 32'(serial) * 32'h9E37_79B1 ^ 32'((cluster << 4) | slot);
    return {pattern, 10'(pattern >> 7), low};
  endfunction

  task automatic drive_cycle();
    @(posedge clk);
    #(drive_delay);
  endtask

  function automatic bit channels_idle();
    if (draw_queue.size() != 0 || draw_busy || writeback_queue.size() != 0 || writeback_busy) return 1'b0;
    if (group_requests.size() != 0) return 1'b0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      if (write_queue[cluster].size() != 0 || write_busy[cluster]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic drop_stimulus();
    draw_queue.delete();
    writeback_queue.delete();
    group_requests.delete();
    for (int cluster = 0; cluster < CLUSTERS; cluster++) write_queue[cluster].delete();
  endtask

  // Draw channel
  initial begin
    logic [127:0] op;
    int gap;
    gap = -1;
    forever begin
      drive_cycle();

      // Held back until a taken MBIST start has dropped dispatch_ready, then raised in that same cycle
      if (draw_after_start) begin
        if (dispatch_ready === 1'b1 || draw_queue.size() == 0) begin
          dispatch_valid = 1'b0;
          continue;
        end
        draw_after_start = 1'b0;
      end
      if (draw_busy && dispatch_fired && draw_queue.size() != 0) begin
        void'(draw_queue.pop_front());
        draw_busy = 1'b0;
        gap = -1;
      end
      if (gap < 0 && draw_queue.size() != 0) gap = int'(draw_queue[0][87:80]);
      if (gap > 0) begin
        gap--;
        dispatch_valid = 1'b0;
        draw_busy = 1'b1;
        continue;
      end
      if (draw_queue.size() != 0 && rst_n) begin
        op = draw_queue[0];
        dispatch_valid = 1'b1;
        dispatch_mask = op[119:116];
        dispatch_pc = op[47:0];
        draw_busy = 1'b1;
      end
      else begin
        dispatch_valid = 1'b0;
        draw_busy = 1'b0;
        gap = -1;
      end
    end
  end

  // Write channels
  for (genvar cluster = 0; cluster < CLUSTERS; cluster++) begin : g_write
    initial begin
      logic [127:0] op;
      int serial;
      int hold;
      bit loaded;
      write_valid[cluster] = 1'b0;
      write_group[cluster] = '0;
      write_uop_valid[cluster] = '0;
      write_uop[cluster][0] = '0;
      write_uop[cluster][1] = '0;
      write_busy[cluster] = 1'b0;
      loaded = 1'b0;
      forever begin
        drive_cycle();
        if (write_valid[cluster] && write_fired[cluster] && write_queue[cluster].size() != 0) begin
          void'(write_queue[cluster].pop_front());
          loaded = 1'b0;
        end
        write_valid[cluster] = 1'b0;
        if (!rst_n) loaded = 1'b0;
        if (!loaded && write_queue[cluster].size() != 0) begin
          op = write_queue[cluster][0];
          serial = serial_base + int'(op[111:96]);
          hold = int'(op[87:80]);
          loaded = 1'b1;
        end
        write_busy[cluster] = loaded;
        if (!loaded || !rst_n) continue;
        if (serial >= serial_count || draw_cycle_of[serial] >= cycle) continue;
        if (hold > 0) begin
          hold--;
          continue;
        end
        write_valid[cluster] = 1'b1;
        write_group[cluster] = GROUP_BITS'(draw_group_of[serial]);
        write_uop_valid[cluster] = op[93:92];
        write_uop[cluster][0] = uop_word(serial, cluster, 0, op[21:0]);
        write_uop[cluster][1] = uop_word(serial, cluster, 1, op[53:32]);
      end
    end
  end

  // Writeback channel: one bundle a cycle, each waiting for its writes
  initial begin
    logic [127:0] bundle [$];
    int hold;
    bit ready;
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      for (int port = 0; port < WRITEBACK_PORTS; port++) writeback[cluster][port] = '0;
    forever begin
      drive_cycle();
      for (int cluster = 0; cluster < CLUSTERS; cluster++)
        for (int port = 0; port < WRITEBACK_PORTS; port++) writeback[cluster][port][WB_VALID] = 1'b0;

      // Faulting writebacks to groups from before a core reset
      if (stale_writebacks)
        for (int cluster = 0; cluster < CLUSTERS; cluster++)
          for (int port = 0; port < WRITEBACK_PORTS; port++)
            writeback[cluster][port] = {1'b1, GROUP_BITS'(cluster * WRITEBACK_PORTS + port), 1'b0, 1'b1, 6'h3F, 48'h0};
      if (!rst_n) writeback_busy = 1'b0;
      if (!writeback_busy && writeback_queue.size() != 0) begin
        bundle.delete();
        bundle.push_back(writeback_queue.pop_front());
        while (writeback_queue.size() != 0 && writeback_queue[0][123]) bundle.push_back(writeback_queue.pop_front());
        hold = int'(bundle[0][87:80]);
        writeback_busy = 1'b1;
      end
      if (!writeback_busy) continue;
      if (hold > 0) begin
        hold--;
        continue;
      end
      ready = 1'b1;
      foreach (bundle[position]) begin
        automatic int serial = serial_base + int'(bundle[position][111:96]);
        automatic int cluster = int'(bundle[position][117:116]);
        if (serial >= serial_count) ready = 1'b0;
        else if (!serial_dead.exists(serial) && !write_cycle_of.exists(serial * CLUSTERS + cluster)) ready = 1'b0;
        else if (write_cycle_of.exists(serial * CLUSTERS + cluster) &&
                 write_cycle_of[serial * CLUSTERS + cluster] >= cycle) ready = 1'b0;
      end
      if (!ready) continue;
      foreach (bundle[position]) begin
        automatic logic [127:0] op = bundle[position];
        automatic int serial = serial_base + int'(op[111:96]);
        automatic int cluster = int'(op[117:116]);
        automatic int port = int'(op[115:114]);
        // Writebacks to dead groups are sent only while the flush window is open
        if (serial_dead.exists(serial) && !(op[122] && flush_window && dispatch_ready !== 1'b1)) continue;
        if (!rst_n) continue;
        writeback[cluster][port] = {1'b1, GROUP_BITS'(draw_group_of[serial]), op[95], op[94], op[93:88], op[47:0]};
      end
      writeback_busy = 1'b0;
    end
  end

  // Waiting helpers
  task automatic wait_cycles(input int count);
    repeat (count) drive_cycle();
  endtask

  task automatic wait_idle(input int limit);
    int waited = 0;
    while (!channels_idle()) begin
      drive_cycle();
      if (++waited > limit) begin
        fail("stimulus did not drain");
        drop_stimulus();
        return;
      end
    end
  endtask

  function automatic bit events_pending();
    for (int cluster = 0; cluster < CLUSTERS; cluster++) if (free_events[cluster].size() != 0) return 1'b1;
    return 1'b0;
  endfunction

  task automatic settle(input int limit);
    int waited = 0;
    wait_idle(limit);
    while (ring.size() != 0 || flush_window || events_pending() || dispatch_ready !== 1'b1 || mbist_active) begin
      drive_cycle();
      if (++waited > limit) begin
        fail($sformatf("ring did not settle: %0d groups, flush window %0d", ring.size(), flush_window));
        return;
      end
    end
    wait_cycles(4);
  endtask

  // AHB master, hclk domain
  bit ahb_abort = 1'b0;
  bit ahb_request = 1'b0;
  bit ahb_done = 1'b0;
  logic [11:0] request_address;
  bit request_write;
  logic [31:0] request_data;
  logic [2:0] request_size;
  logic [31:0] response_data;
  bit response_error;

  task automatic ahb_access(input logic [11:0] address, input bit write, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error);
    wait (!ahb_request && !ahb_done);
    request_address = address;
    request_write = write;
    request_data = data;
    request_size = size;
    ahb_request = 1'b1;
    wait (ahb_done);
    read_data = response_data;
    error = response_error;
    ahb_request = 1'b0;
    wait (!ahb_done);
  endtask

  // One transfer at a time: address phase, then the data phase until hreadyout
  initial begin
    forever begin
      int waited;
      bit first_error;
      wait (ahb_request);
      response_error = 1'b0;
      response_data = '0;
      first_error = 1'b0;
      waited = 0;
      @(posedge hclk);
      #(0.2);
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = request_address;
      hwrite = request_write;
      hsize = request_size;
      hburst = 3'b000;
      while (1) begin
        @(negedge hclk);
        if (hreadyout === 1'b1 || !hresetn) break;
        if (++waited > 200) begin
          fail("AHB slave not ready for an address phase");
          break;
        end
      end
      @(posedge hclk);
      #(0.2);
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = request_data;
      waited = 0;
      while (1) begin
        @(negedge hclk);
        if (!hresetn || ahb_abort) begin
          response_error = 1'b1;
          break;
        end
        if (first_error) begin
          if (hresp !== 1'b1 || hreadyout !== 1'b1) fail("AHB ERROR response not held for its second cycle");
          response_error = 1'b1;
          break;
        end
        if (hresp === 1'b1 && hreadyout === 1'b1) begin
          fail("AHB ERROR response without its first cycle");
          response_error = 1'b1;
          break;
        end
        if (hresp === 1'b1) first_error = 1'b1;
        else if (hreadyout === 1'b1) begin
          if (waited > 12) fail($sformatf("AHB access to %03h took %0d wait states", request_address, waited));
          response_data = hrdata;
          if (!request_write && $isunknown(hrdata)) fail($sformatf("AHB read of %03h returns X", request_address));
          break;
        end
        if (++waited > 400) begin
          fail($sformatf("AHB access to %03h hangs", request_address));
          response_error = 1'b1;
          break;
        end
      end
      ahb_done = 1'b1;
      wait (!ahb_request);
      ahb_done = 1'b0;
    end
  end

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(address, 1'b0, '0, 3'd2, data, error);
    if (error) fail($sformatf("AHB read of %03h answered ERROR", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    logic [31:0] unused;
    ahb_access(address, 1'b1, data, 3'd2, unused, error);
    if (error) fail($sformatf("AHB write of %03h answered ERROR", address));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== value) fail($sformatf("%s reads %0h, expected %0h", name, data, value));
  endtask

  task automatic clear_counters();
    ahb_write(REG_COMMAND, 32'h2);
    wait_cycles(8);
    dispatched_count = 0;
    retired_count = 0;
    flushes_count = 0;
    walked_count = 0;
    stalls_count = 0;
  endtask

  task automatic check_counters(input bit with_stalls);
    ahb_expect(REG_DISPATCHED, dispatched_count, "DISPATCHED");
    ahb_expect(REG_RETIRED, retired_count, "RETIRED");
    ahb_expect(REG_FLUSHES, flushes_count, "FLUSHES");
    ahb_expect(REG_WALKED, walked_count, "WALKED");
    if (with_stalls) ahb_expect(REG_STALLS, stalls_count, "STALLS");
  endtask

  // TAP master, tck domain, with tdo sampled on the rising edge
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;
  tap_state_t tap_state = TAP_RESET;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // tdo is 0 outside Shift-IR and Shift-DR
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) tap_state <= TAP_RESET;
    else begin
      if (checks_on && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo is %b outside a shift state", tdo));
      tap_state <= tap_next(tap_state, tms);
    end
  end

  bit tap_request = 1'b0;
  bit tap_done = 1'b0;
  bit tap_request_shift;
  bit tap_request_instruction;
  int tap_request_length;
  logic [31:0] tap_request_data;
  logic [31:0] tap_response;

  task automatic tap_call(input bit shift, input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    wait (!tap_request && !tap_done);
    tap_request_shift = shift;
    tap_request_instruction = instruction;
    tap_request_length = length;
    tap_request_data = data_in;
    tap_request = 1'b1;
    wait (tap_done);
    data_out = tap_response;
    tap_request = 1'b0;
    wait (!tap_done);
  endtask

  // One tck cycle: tms and tdi change on the falling edge
  task automatic tap_cycle(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // A single step, or a whole scan from Run-Test/Idle back to Run-Test/Idle
  initial begin
    forever begin
      logic out;
      wait (tap_request);
      tap_response = '0;
      if (!tap_request_shift) begin
        tap_cycle(tap_request_data[1], tap_request_data[0], out);
        tap_response[0] = out;
      end
      else begin
        tap_cycle(1'b1, 1'b0, out);
        if (tap_request_instruction) tap_cycle(1'b1, 1'b0, out);
        tap_cycle(1'b0, 1'b0, out);
        tap_cycle(1'b0, 1'b0, out);
        for (int bit_index = 0; bit_index < tap_request_length; bit_index++) begin
          tap_cycle(bit_index == tap_request_length - 1, tap_request_data[bit_index], out);
          tap_response[bit_index] = out;
        end
        tap_cycle(1'b1, 1'b0, out);
        tap_cycle(1'b0, 1'b0, out);
      end
      tap_done = 1'b1;
      wait (!tap_request);
      tap_done = 1'b0;
    end
  end

  task automatic tap_step(input logic mode, input logic data, output logic out);
    logic [31:0] response;
    tap_call(1'b0, 1'b0, 1, {30'b0, mode, data}, response);
    out = response[0];
  endtask

  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    tap_call(1'b1, instruction, length, data_in, data_out);
  endtask

  task automatic tap_reset();
    logic unused;
    for (int step = 0; step < 6; step++) tap_step(step < 5, 1'b0, unused);
  endtask

  // Steps with tms and tdi given bit by bit, first step in bit 0
  task automatic tap_walk(input int steps, input logic [63:0] modes, input logic [63:0] data, output logic [63:0] out);
    out = '0;
    for (int index = 0; index < steps; index++) tap_step(modes[index], data[index], out[index]);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_shift(1'b1, 4, {28'b0, code}, captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_expect_idcode();
    logic [31:0] value;
    tap_shift(1'b0, 32, 32'h0, value);
    if (value !== REVISION_IDCODE) fail($sformatf("IDCODE reads %08h, expected %08h", value, REVISION_IDCODE));
  endtask

  task automatic tap_status(output logic [15:0] status);
    logic [31:0] value;
    tap_instruction(IR_MBIST_STATUS);
    tap_shift(1'b0, 16, 32'h0, value);
    status = value[15:0];
  endtask

  task automatic tap_mbist_start();
    logic [31:0] unused;
    tap_instruction(IR_MBIST_START);
    tap_shift(1'b0, 1, 32'h1, unused);
  endtask

  // Traffic generator: groups with writes and writebacks

  // Groups are queued as {fixed ports, port of slot 0, fault chance, draw gap, repeated completions, no writebacks,
  // uop_valid, mask} and expanded by one process

  task automatic push_group(input logic [3:0] mask, input logic [1:0] uop_valid, input int fault_chance);
    group_requests.push_back({8'b0, 8'(fault_chance), 8'b0, 2'b0, uop_valid, mask});
  endtask

  task automatic push_group_on_ports(input logic [1:0] port, input bit repeated);
    group_requests.push_back({1'b1, 5'b0, port, 8'b0, 8'b0, repeated, 1'b0, 2'b11, 4'b1111});
  endtask

  task automatic push_group_spaced(input logic [3:0] mask, input logic [1:0] uop_valid, input int fault_chance,
                                   input int gap, input bit repeated);
    group_requests.push_back({8'b0, 8'(fault_chance), 8'(gap), repeated, 1'b0, uop_valid, mask});
  endtask

  task automatic push_group_without_writebacks(input logic [3:0] mask, input logic [1:0] uop_valid);
    group_requests.push_back({24'b0, 2'b01, uop_valid, mask});
  endtask

  initial begin
    forever begin
      @(posedge clk);
      while (group_requests.size() != 0) begin
        automatic logic [31:0] request = group_requests.pop_front();
        automatic logic [3:0] mask = request[3:0];
        automatic logic [1:0] uop_valid = request[5:4];
        automatic int fault_chance = int'(request[23:16]);
        automatic logic [1:0] first_port [CLUSTERS];
        automatic int index = generated;
        logic [127:0] op;
        automatic bit first = 1'b1;
        op = {OP_DRAW, 4'b0, mask, 68'b0, 4'b0, 44'($urandom) << 2};
        op[87:80] = request[15:8];
        draw_queue.push_back(op);
        for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
          automatic logic [21:0] uop0 = 22'($urandom);
          automatic logic [21:0] uop1 = 22'($urandom);
          if (!mask[cluster]) continue;
          uop0[UOP_DEST_VALID] = ($urandom % 8) != 0;
          uop1[UOP_DEST_VALID] = ($urandom % 8) != 0;
          op = '0;
          op[127:124] = OP_WRITE;
          op[117:116] = 2'(cluster);
          op[111:96] = 16'(index);
          op[93:92] = uop_valid;
          op[53:32] = uop1;
          op[21:0] = uop0;
          write_queue[cluster].push_back(op);
        end
        // Each slot takes a port of its own, drawn at random
        for (int cluster = 0; cluster < CLUSTERS; cluster++) first_port[cluster] = request[31] ? request[25:24] : 2'($urandom);
        for (int cluster = 0; cluster < CLUSTERS; cluster++)
          for (int slot = 0; slot < SLOTS; slot++) begin
            if (!mask[cluster] || !uop_valid[slot] || request[6]) continue;
            op = '0;
            op[127:124] = OP_WRITEBACK;
            op[123] = !first;
            op[117:116] = 2'(cluster);
            op[115:114] = first_port[cluster] + 2'(slot) * (request[31] ? 2'd1 : 2'd1 + 2'(index % 3));
            op[111:96] = 16'(index);
            op[95] = 1'(slot);
            if (fault_chance > 0 && ($urandom % fault_chance) == 0) begin
              op[94] = 1'b1;
              op[93:88] = 6'($urandom);
              op[47:0] = {$urandom, $urandom};
            end
            first = 1'b0;
            writeback_queue.push_back(op);
          end

        // The same completions once more, a cycle later
        if (request[7]) begin
          first = 1'b1;
          for (int cluster = 0; cluster < CLUSTERS; cluster++)
            for (int slot = 0; slot < SLOTS; slot++) begin
              if (!mask[cluster] || !uop_valid[slot]) continue;
              op = '0;
              op[127:124] = OP_WRITEBACK;
              op[123] = !first;
              op[117:116] = 2'(cluster);
              op[115:114] = 2'(slot * 2 + 1);
              op[111:96] = 16'(index);
              op[95] = 1'(slot);
              first = 1'b0;
              writeback_queue.push_back(op);
            end
        end
        generated++;
      end
    end
  end

  task automatic start_traffic();
    serial_base = serial_count;
    generated = 0;
  endtask

  task automatic random_traffic(input int groups, input int fault_chance);
    for (int step = 0; step < groups; step++) begin
      logic [3:0] mask = 4'($urandom);
      logic [1:0] uop_valid = 2'($urandom);
      if (mask == 0) mask = 4'b1111;
      if (uop_valid == 0) uop_valid = 2'b11;
      push_group_spaced(mask, uop_valid, fault_chance, 0, ($urandom % 3) == 0);
    end
  endtask

  // Directed cases from the reference model
  string case_names [$];
  logic [127:0] case_ops [MAX_OPS];
  logic [127:0] case_expect [MAX_EXPECT];

  // Logs of one case against the reference model's results
  task automatic compare_case(input string name, input logic [127:0] expect_counter [$]);
    int counter_position = 0;
    int retire_position = 0;
    int flush_position = 0;
    int free_position [CLUSTERS][SLOTS];
    int base_group;
    int draws = 0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      for (int slot = 0; slot < SLOTS; slot++) free_position[cluster][slot] = 0;
    base_group = draw_group_of.exists(log_base) ? draw_group_of[log_base] : 0;
    for (int index = 0; index < MAX_EXPECT; index++) begin
      logic [127:0] word = case_expect[index];
      int serial = log_base + int'(word[111:96]);
      case (word[127:124])
        EXPECT_END: break;
        EXPECT_DRAW: begin
          draws++;
          if (!draw_group_of.exists(serial)) fail($sformatf("case %s: draw %0d never happened", name, word[111:96]));
          else if (draw_group_of[serial] != (base_group + int'(word[15:0])) % DEPTH)
            fail($sformatf("case %s: draw %0d took group %0d, model expects %0d", name, word[111:96],
                           draw_group_of[serial], (base_group + int'(word[15:0])) % DEPTH));
        end
        EXPECT_RETIRE: begin
          if (retire_position >= log_retired.size()) fail($sformatf("case %s: draw %0d never retired", name, word[111:96]));
          else if (log_retired[retire_position] != int'(word[111:96]))
            fail($sformatf("case %s: retire %0d is draw %0d, model expects %0d", name, retire_position,
                           log_retired[retire_position], word[111:96]));
          retire_position++;
        end
        EXPECT_FLUSH: begin
          if (flush_position >= log_flush_serial.size()) fail($sformatf("case %s: flush of draw %0d missing", name, word[111:96]));
          else begin
            logic [127:0] seen = log_flush_record[flush_position];
            if (log_flush_serial[flush_position] != int'(word[111:96]))
              fail($sformatf("case %s: flush of draw %0d, model expects %0d", name, log_flush_serial[flush_position],
                             word[111:96]));
            if (seen[PC_BITS-1:0] !== word[47:0] || seen[PC_BITS+:16] !== word[79:64] ||
                seen[PC_BITS+16+:9] !== {word[95:90], word[89:88], word[87]})
              fail($sformatf("case %s: flush record %h, model expects %h", name, seen, word));
          end
        end
        EXPECT_FLUSH_ADDRESS: begin
          if (flush_position < log_flush_address.size() && log_flush_address[flush_position] !== word[47:0])
            fail($sformatf("case %s: flush address %h, model expects %h", name, log_flush_address[flush_position], word[47:0]));
          flush_position++;
        end
        EXPECT_FREE: begin
          int cluster = int'(word[117:116]);
          int slot = int'(word[115]);
          int position = free_position[cluster][slot]++;
          if (position >= log_free[cluster][slot].size())
            fail($sformatf("case %s: cluster %0d slot %0d freed %0d registers, model expects more", name, cluster, slot,
                           log_free[cluster][slot].size()));
          else if (log_free[cluster][slot][position] != int'(word[7:0]))
            fail($sformatf("case %s: cluster %0d slot %0d free %0d is %0d, model expects %0d", name, cluster, slot,
                           position, log_free[cluster][slot][position], word[7:0]));
        end
        EXPECT_COUNTER: begin
          if (counter_position >= expect_counter.size()) fail($sformatf("case %s: counters not read", name));
          else if (expect_counter[counter_position][31:0] !== word[31:0])
            fail($sformatf("case %s: counter %0d reads %0d, model expects %0d", name, word[115:112],
                           expect_counter[counter_position][31:0], word[31:0]));
          counter_position++;
        end
        default: fail($sformatf("case %s: unknown result %0h", name, word[127:124]));
      endcase
    end
    if (retire_position != log_retired.size())
      fail($sformatf("case %s: %0d retires, model expects %0d", name, log_retired.size(), retire_position));
    if (flush_position != log_flush_serial.size())
      fail($sformatf("case %s: %0d flushes, model expects %0d", name, log_flush_serial.size(), flush_position));
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      for (int slot = 0; slot < SLOTS; slot++)
        if (free_position[cluster][slot] != log_free[cluster][slot].size())
          fail($sformatf("case %s: cluster %0d slot %0d freed %0d registers, model expects %0d", name, cluster, slot,
                         log_free[cluster][slot].size(), free_position[cluster][slot]));
    if (draws != serial_count - log_base) fail($sformatf("case %s: %0d draws, model expects %0d", name,
                                                         serial_count - log_base, draws));
  endtask

  task automatic run_case(input string name);
    int flushes_waited;
    logic [127:0] expect_counter [$];
    logic [127:0] op;

    for (int index = 0; index < MAX_OPS; index++) case_ops[index] = '0;
    for (int index = 0; index < MAX_EXPECT; index++) case_expect[index] = {EXPECT_END, 124'b0};
    $readmemh({"tests/cases/", name, ".ops.hex"}, case_ops);
    $readmemh({"tests/cases/", name, ".expect.hex"}, case_expect);
    if (case_expect[0][127:124] == EXPECT_END || case_ops[0][127:124] == OP_END) begin
      fail($sformatf("case %s could not be read", name));
      return;
    end
    $display("case %s", name);

    settle(4000);
    clear_counters();
    log_retired.delete();
    log_flush_serial.delete();
    log_flush_record.delete();
    log_flush_address.delete();
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      for (int slot = 0; slot < SLOTS; slot++) log_free[cluster][slot].delete();
    log_base = serial_count;
    serial_base = serial_count;
    logging = 1'b1;
    flushes_waited = flush_count;

    for (int index = 0; index < MAX_OPS; index++) begin
      int waited = 0;
      op = case_ops[index];
      case (op[127:124])
        OP_END: break;
        OP_DRAW: draw_queue.push_back(op);
        OP_WRITE: write_queue[op[117:116]].push_back(op);
        OP_WRITEBACK: writeback_queue.push_back(op);
        OP_WAIT: begin
          wait_idle(8000);
          wait_cycles(int'(op[31:0]));
        end
        OP_SETTLE: settle(8000);
        OP_WAIT_FLUSH: begin
          while (flush_count <= flushes_waited && waited < 8000) begin
            drive_cycle();
            waited++;
          end
          if (flush_count <= flushes_waited) fail($sformatf("case %s: flush expected", name));
          flushes_waited++;
        end
        OP_COUNTERS: begin
          settle(8000);
          for (int number = 0; number < 4; number++) begin
            logic [31:0] value;
            ahb_read(REG_DISPATCHED + 12'(4 * number), value);
            expect_counter.push_back({96'b0, value});
          end
        end
        default: fail($sformatf("case %s: unknown operation %0h", name, op[127:124]));
      endcase
    end
    settle(8000);
    logging = 1'b0;

    compare_case(name, expect_counter);
  endtask

  // Port tests
  // These drive the ports cycle by cycle while the channels are idle. The channels set their ports
  // drive_delay after each edge, so these tests drive a tenth of a cycle later and hold the ports for
  // that cycle, and the channels take them back at the next one. Outputs read at that time show the
  // cycle's values.
  int direct_base = 0;
  int direct_serial = 0;

  task automatic direct_cycle();
    @(posedge clk);
    #(drive_delay + clk_period * 0.1);
  endtask

  task automatic test_result(input string name, input bit passed, input string detail);
    $display("test %s: %s, %s", name, passed ? "PASS" : "FAIL", detail);
    if (!passed) fail($sformatf("test %s failed", name));
  endtask

  task automatic direct_draw(input logic [CLUSTERS-1:0] mask, output int group);
    if (dispatch_ready !== 1'b1) fail("directed draw without dispatch_ready");
    group = int'(dispatch_group);
    dispatch_valid = 1'b1;
    dispatch_mask = mask;
    dispatch_pc = {16'hD1CE, 16'(direct_serial), 14'(group), 2'b00};
    direct_serial++;
  endtask

  // Both slots or one, every micro-op with a destination
  task automatic direct_write(input int cluster, input int group, input logic [SLOTS-1:0] uop_valid);
    if (write_ready[cluster] !== 1'b1) fail($sformatf("directed write with dispatch_c%0d_ready low", cluster));
    write_valid[cluster] = 1'b1;
    write_group[cluster] = GROUP_BITS'(group);
    write_uop_valid[cluster] = uop_valid;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [7:0] register = 8'(direct_serial * 4 + slot);
      write_uop[cluster][slot] = uop_word(direct_serial, cluster, slot, {1'b1, 5'(slot), register ^ 8'h80, register});
    end
    direct_serial++;
  endtask

  task automatic direct_write_all(input int group, input logic [CLUSTERS-1:0] mask);
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      if (mask[cluster]) direct_write(cluster, group, 2'b11);
  endtask

  task automatic direct_writeback(input int cluster, input int port, input int group, input int slot);
    writeback[cluster][port] = {1'b1, GROUP_BITS'(group), 1'(slot), 1'b0, 6'b0, 48'b0};
  endtask

  task automatic direct_exception(input int cluster, input int port, input int group, input int slot,
                                  input logic [CAUSE_BITS-1:0] cause);
    writeback[cluster][port] = {1'b1, GROUP_BITS'(group), 1'(slot), 1'b1, cause, fault_address(cluster, slot, cause)};
  endtask

  function automatic logic [ADDRESS_BITS-1:0] fault_address(input int cluster, input int slot,
                                                            input logic [CAUSE_BITS-1:0] cause);
    return {16'hFA17, 8'(cluster), 8'(slot), 8'(cause), 8'(cause) ^ 8'h5A};
  endfunction

  // Completes both slots of each listed cluster, on ports 0 and 1 or on ports 2 and 3
  task automatic direct_complete(input int group, input logic [CLUSTERS-1:0] clusters, input bit upper_ports = 1'b0);
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      if (clusters[cluster]) begin
        direct_writeback(cluster, upper_ports ? 2 : 0, group, 0);
        direct_writeback(cluster, upper_ports ? 3 : 1, group, 1);
      end
  endtask

  function automatic string record_text(input int group, input int cluster, input int slot,
                                        input logic [CAUSE_BITS-1:0] cause, input logic [ADDRESS_BITS-1:0] address);
    return $sformatf("group %0d cluster %0d slot %0d cause %02h address %012h", group, cluster, slot, cause, address);
  endfunction

  // Waits for flush number flushes_before + 1 and checks its group and record
  task automatic expect_flush_record(input string name, input int flushes_before, input int group,
                                     input int cluster, input int slot, input logic [CAUSE_BITS-1:0] cause,
                                     input int limit);
    int waited = 0;
    flush_seen_t seen;
    string wanted = record_text(group, cluster, slot, cause, fault_address(cluster, slot, cause));
    while (flushes_seen.size() <= flushes_before && waited < limit) begin
      direct_cycle();
      waited++;
    end
    if (flushes_seen.size() <= flushes_before) begin
      test_result(name, 1'b0, $sformatf("no flush within %0d cycles, expected %s", limit, wanted));
      return;
    end
    seen = flushes_seen[flushes_before];
    test_result(name, seen.group == group && seen.cluster == cluster && seen.slot == slot && seen.cause === cause &&
                      seen.address === fault_address(cluster, slot, cause),
                $sformatf("flush_valid in cycle %0d with %s, expected %s", seen.cycle - direct_base,
                          record_text(seen.group, seen.cluster, seen.slot, seen.cause, seen.address), wanted));
  endtask

  // Exceptions: a group number drawn again, and two records of one cluster in one cycle

  // Group g faults in clusters 0 and 1 and flushes. Drawn again at once, it faults in cluster 2 slot 0 and
  // then in cluster 1 slot 1, and the second is the record to report.
  task automatic record_after_flush();
    string name = "record_after_flush";
    int group;
    int again = -1;
    int redrawn = -1;
    int flushes_before;
    step("a group drawn again after its flush faults on its own");
    settle(4000);
    flushes_before = flushes_seen.size();
    direct_cycle();
    direct_base = cycle + 1;
    direct_draw(4'b1111, group);
    for (int t = 0; t < 400 && (redrawn < 0 || t <= redrawn + 13); t++) begin
      direct_cycle();
      if (t == 0) direct_write_all(group, 4'b1111);
      if (t == 1) begin
        direct_exception(0, 0, group, 0, 6'h11);
        direct_writeback(0, 1, group, 1);
        direct_complete(group, 4'b1100);
      end
      if (t == 2) direct_exception(1, 0, group, 0, 6'h12);
      if (t == 8) direct_exception(1, 1, group, 1, 6'h13);
      if (redrawn < 0 && flushes_seen.size() > flushes_before && dispatch_ready === 1'b1) begin
        direct_draw(4'b1111, again);
        redrawn = t;
        step($sformatf("group %0d flushed in cycle %0d and drawn again in cycle %0d", group,
                       flushes_seen[flushes_before].cycle - direct_base, t));
        if (again != group) fail($sformatf("group %0d drawn after the flush of group %0d", again, group));
      end
      if (redrawn < 0) continue;
      if (t == redrawn + 3) direct_write_all(again, 4'b1111);
      if (t == redrawn + 5) begin
        direct_exception(2, 0, again, 0, 6'h21);
        direct_writeback(2, 1, again, 1);
      end
      if (t == redrawn + 11) begin
        direct_writeback(1, 0, again, 0);
        direct_exception(1, 1, again, 1, 6'h22);
      end
      if (t == redrawn + 13) direct_complete(again, 4'b1001);
    end
    if (redrawn < 0) test_result(name, 1'b0, "the first flush did not come");
    else expect_flush_record(name, flushes_before + 1, again, 1, 1, 6'h22, 100);
    settle(4000);
  endtask

  // The oldest group g is complete and takes an exception on a complete slot three cycles before it retires.
  // The next user of its number faults in the same cluster and slot, alone or gap cycles after a fault in
  // cluster 3.
  task automatic record_after_retire(input int gap);
    string name = gap ? $sformatf("record_after_retire_other_first_%0d", gap) : "record_after_retire";
    int group;
    int again;
    int flushes_before;
    bit retired = 1'b0;
    bit flushed = 1'b0;
    string outcome = "neither retired nor flushed";
    step({"the next user of a group that retired with a late exception", gap ? ", another cluster first" : ""});
    settle(4000);
    flushes_before = flushes_seen.size();
    direct_cycle();
    direct_base = cycle + 3;
    direct_draw(4'b1111, group);
    for (int t = -2; t < 40 && !retired && !flushed; t++) begin
      direct_cycle();
      if (t == -2) direct_write_all(group, 4'b1111);
      if (t == 0) direct_complete(group, 4'b1111);
      if (t == 1) begin
        race_group = group;
        race_cluster = 1;
        race_slot = 0;
        race_last_event = last_event[group];
        race_armed = 1'b1;
        direct_exception(1, 2, group, 0, 6'h31);
      end
      if (freelist_retire_valid === 1'b1 && int'(freelist_retire_group) == group) retired = 1'b1;
      if (flush_valid === 1'b1) flushed = 1'b1;
    end
    if (retired) outcome = "retired";
    else if (flushed) outcome = "flushed";
    step($sformatf("group %0d %s", group, outcome));
    settle(4000);
    race_armed = 1'b0;

    // Once retired, the number comes round again after DEPTH - 1 other groups
    if (retired) begin
      start_traffic();
      for (int index = 0; index < DEPTH - 1; index++) push_group(4'b1111, 2'b11, 0);
      settle(8000);
    end
    flushes_before = flushes_seen.size();
    direct_cycle();
    direct_base = cycle;
    direct_draw(4'b1111, again);
    if (again != group) fail($sformatf("group %0d drawn, expected the next user of group %0d", again, group));
    for (int t = 1; t <= 3 + gap; t++) begin
      direct_cycle();
      if (t == 1) direct_write_all(again, 4'b1111);
      if (t == 3 && gap == 0) begin
        direct_exception(1, 0, again, 0, 6'h32);
        direct_writeback(1, 1, again, 1);
        direct_complete(again, 4'b1101);
      end
      if (t == 3 && gap != 0) begin
        direct_writeback(3, 0, again, 0);
        direct_exception(3, 1, again, 1, 6'h33);
        direct_writeback(1, 1, again, 1);
        direct_complete(again, 4'b0101);
      end
      if (t == 3 + gap && gap != 0) direct_exception(1, 0, again, 0, 6'h32);
    end
    expect_flush_record(name, flushes_before, again, 1, 0, 6'h32, 100);
    settle(4000);
  endtask

  // Group y, younger than the faulting group o, faults in cluster 3 slot 0 offset cycles after o's last
  // completion and is flushed with o. The next user of y's number faults there with another cause.
  task automatic record_after_joint_flush(input int offset);
    string name = $sformatf("record_after_joint_flush_%0d", offset);
    int older;
    int younger;
    int older_again = -1;
    int younger_again = -1;
    int redrawn = -1;
    int flushes_before;
    settle(4000);
    flushes_before = flushes_seen.size();
    direct_cycle();
    direct_base = cycle + 4;
    direct_draw(4'b1111, older);
    for (int t = -3; t < 400 && (redrawn < 0 || t < redrawn + 4); t++) begin
      direct_cycle();
      if (t == -3) begin
        direct_draw(4'b1111, younger);
        direct_write_all(older, 4'b1111);
      end
      if (t == -2) direct_write_all(younger, 4'b1111);
      if (t == -1) begin
        direct_complete(younger, 4'b0111);
        direct_writeback(3, 1, younger, 1);
      end
      if (t == 0) begin
        direct_writeback(0, 0, older, 0);
        direct_exception(0, 1, older, 1, 6'h24);
        direct_complete(older, 4'b1110);
      end
      if (t == offset) direct_exception(3, 0, younger, 0, 6'h25);
      if (redrawn < 0 && t > offset && flushes_seen.size() > flushes_before && dispatch_ready === 1'b1) begin
        direct_draw(4'b1111, older_again);
        redrawn = t;
      end
      if (redrawn < 0) continue;
      if (t == redrawn + 1) begin
        direct_draw(4'b1111, younger_again);
        direct_write_all(older_again, 4'b1111);
      end
      if (t == redrawn + 2) direct_write_all(younger_again, 4'b1111);
      if (t == redrawn + 3) begin
        direct_complete(older_again, 4'b1111);
        direct_exception(3, 2, younger_again, 0, 6'h26);
        direct_writeback(3, 3, younger_again, 1);
        direct_complete(younger_again, 4'b0111, 1'b1);
      end
    end
    if (redrawn < 0) test_result(name, 1'b0, "the flush of the older group did not come");
    else begin
      if (younger_again != younger) fail($sformatf("group %0d drawn, expected the next user of group %0d", younger_again, younger));
      expect_flush_record(name, flushes_before + 1, younger_again, 3, 0, 6'h26, 100);
    end
    settle(4000);
  endtask

  // Groups f, g and h with mask 0001. g is complete, h has slot 1 complete, and f retires in cycle 2. In cycle
  // 0 port 0 of cluster 0 carries an exception on g slot 0 and port 1 completes h slot 0 with an exception.
  // g may retire or flush, and if it retires, h must flush with port 1's record.
  task automatic younger_record_same_cycle();
    string name = "younger_record_same_cycle";
    int first;
    int middle;
    int last;
    int flushes_before;
    int outcome_cycle = -1;
    bit middle_retired = 1'b0;
    bit middle_flushed = 1'b0;
    step("two records of one cluster in one cycle, the older on a complete slot");
    settle(4000);
    flushes_before = flushes_seen.size();
    direct_cycle();
    direct_base = cycle + 12;
    direct_draw(4'b0001, first);
    for (int t = -11; t < 80 && !middle_retired && !middle_flushed; t++) begin
      direct_cycle();
      if (t == -11) begin
        direct_draw(4'b0001, middle);
        direct_write(0, first, 2'b11);
      end
      if (t == -10) begin
        direct_draw(4'b0001, last);
        direct_write(0, middle, 2'b11);
      end
      if (t == -9) direct_write(0, last, 2'b11);
      if (t == -6) begin
        direct_writeback(0, 0, middle, 0);
        direct_writeback(0, 1, middle, 1);
        direct_writeback(0, 3, last, 1);
      end
      if (t == -2) direct_complete(first, 4'b0001);
      if (t == 0) begin
        race_group = middle;
        race_cluster = 0;
        race_slot = 0;
        race_last_event = last_event[middle];
        race_armed = 1'b1;
        direct_exception(0, 0, middle, 0, 6'h35);
        direct_exception(0, 1, last, 0, 6'h36);
      end
      if (freelist_retire_valid === 1'b1 && int'(freelist_retire_group) == first)
        step($sformatf("group %0d retires in cycle %0d", first, t));
      if (freelist_retire_valid === 1'b1 && int'(freelist_retire_group) == middle) middle_retired = 1'b1;
      if (flush_valid === 1'b1) middle_flushed = 1'b1;
      outcome_cycle = t;
    end
    if (middle_retired) begin
      step($sformatf("group %0d retires in cycle %0d", middle, outcome_cycle));
      expect_flush_record(name, flushes_before, last, 0, 0, 6'h36, 100);
    end
    else if (middle_flushed) begin
      flush_seen_t seen = flushes_seen[flushes_before];
      test_result(name, seen.group == middle && seen.cluster == 0 && seen.slot == 0 && seen.cause === 6'h35,
                  $sformatf("group %0d flushes in cycle %0d with %s, the walk takes group %0d", middle, outcome_cycle,
                            record_text(seen.group, seen.cluster, seen.slot, seen.cause, seen.address), last));
    end
    else test_result(name, 1'b0, $sformatf("group %0d neither retired nor flushed", middle));
    race_armed = 1'b0;

    // A lost record leaves group h waiting for ever; a core reset clears it for what follows
    if (ring.size() != 0 && !flush_window) begin
      wait_cycles(100);
      if (ring.size() != 0 && !flush_window) begin
        step($sformatf("%0d groups stuck in the ring, core reset", ring.size()));
        core_reset_pulse(10);
        first_core_cycle();
      end
    end
    settle(4000);
  endtask

  task automatic run_exceptions();
    record_after_flush();
    record_after_retire(0);
    record_after_retire(4);
    record_after_retire(8);
    for (int offset = 3; offset <= 9; offset++) record_after_joint_flush(offset);
    younger_record_same_cycle();
  endtask

  // Resets
  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    start_ignored = 0;
    drop_stimulus();
    repeat (cycles) @(posedge clk);
    #(clk_period * 0.61);
    rst_n = 1'b1;
  endtask

  // Waits for the first cycle out of core reset: the third cycle after rst_n rises
  task automatic first_core_cycle();
    repeat (3) @(posedge clk);
    #(drive_delay);
  endtask

  // The resets fall after time 0, so that flops with an asynchronous reset see an edge
  task automatic start_up();
    #(0.3);
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    repeat (12) @(posedge clk);
    #(drive_delay);
  endtask

  // Runs
  task automatic run_workload();
    int window_start;
    int window_end;
    int draws_start;
    int retires_start;
    int draws_total;
    int retires_total;
    int retires_seen = 0;
    clear_counters();
    start_traffic();
    for (int step = 0; step < 3000; step++) push_group(4'b1111, 2'b11, 0);
    window_start = cycle + 500;
    window_end = window_start + 2000;
    while (cycle < window_start) drive_cycle();
    draws_start = serial_count;
    retires_start = retired_count;
    while (cycle < window_end) drive_cycle();
    draws_total = serial_count - draws_start;
    retires_total = retired_count - retires_start;
    $display("FIGURE dispatch_per_kcycle %0d", draws_total * 1000 / (window_end - window_start));
    $display("FIGURE retire_per_kcycle %0d", retires_total * 1000 / (window_end - window_start));
    $display("FIGURE retire_latency_cycles %0d", latency_worst);
    if (draws_total < window_end - window_start - 1 || retires_total < window_end - window_start - 1)
      fail($sformatf("workload: %0d draws and %0d retires in %0d cycles", draws_total, retires_total,
                     window_end - window_start));
    settle(4000);
    check_counters(1'b1);
    if (latency_exact == 0) fail("no completion reached retire in exactly 4 cycles");
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    bit error;
    bit answered = 1'b0;
    clear_counters();
    start_traffic();
    random_traffic(400, 40);
    wait_cycles(150);

    // Core reset with an AHB counter read in flight
    fork
      ahb_access(REG_RETIRED, 1'b0, '0, 3'd2, data, error);
      begin
        fork
          core_reset_pulse(12);
          begin
            wait (!rst_n);
            stale_writebacks = 1'b1;
            wait (rst_n);
            stale_writebacks = 1'b0;
          end
        join
      end
    join
    start_traffic();
    random_traffic(200, 0);
    first_core_cycle();
    fork
      begin
        int waited = 0;
        while (!answered && waited < 100) begin
          ahb_access(REG_DISPATCHED, 1'b0, '0, 3'd2, data, error);
          if (!error) answered = 1'b1;
          waited++;
        end
        if (!answered) fail("core registers answer ERROR long after rst_n");
      end
    join
    settle(6000);
    check_counters(1'b0);
    ahb_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after core reset");

    // Core registers answer ERROR while the core is in reset
    fork
      core_reset_pulse(60);
      begin
        wait_cycles(20);
        ahb_access(REG_DISPATCHED, 1'b0, '0, 3'd2, data, error);
        if (!error) fail("counter read during core reset answered OKAY");
        ahb_expect(REG_ID, ID_VALUE, "ID during core reset");
      end
    join
    start_traffic();
    random_traffic(100, 30);
    first_core_cycle();
    settle(6000);
    check_counters(1'b0);
  endtask

  // The first transfer after hresetn: hresetn rises just after hclk edge 0 and the address phase is driven
  // for edge 2. The transfer must be done, refused with ERROR or held with wait states, never answered OKAY
  // and lost.
  task automatic access_after_hresetn(input bit write);
    string name = write ? "hresetn_first_write" : "hresetn_first_read";
    logic [31:0] data;
    logic [31:0] control;
    bit error;
    int taken_edge = -1;
    @(posedge hclk);
    #(0.4);
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #(0.3);
    hresetn = 1'b1;
    fork
      ahb_access(write ? REG_CONTROL : REG_ID, write, 32'h0, 3'd2, data, error);
      for (int edge_number = 1; edge_number <= 40 && taken_edge < 0; edge_number++) begin
        @(negedge hclk);
        if (hsel === 1'b1 && htrans[1] === 1'b1 && hreadyout === 1'b1) taken_edge = edge_number;
      end
    join
    if (write) begin
      if (error) test_result(name, 1'b1, $sformatf("write of 0 to CONTROL at edge %0d refused with ERROR", taken_edge));
      else begin
        ahb_read(REG_CONTROL, control);
        test_result(name, control === 32'h0, $sformatf("write of 0 to CONTROL at edge %0d answered OKAY, CONTROL then reads %08h, expected 0",
                                                       taken_edge, control));
      end
      ahb_write(REG_CONTROL, 32'h1);
      ahb_expect(REG_CONTROL, 32'h1, "CONTROL restored");
    end
    else if (error) test_result(name, 1'b1, $sformatf("read of ID at edge %0d refused with ERROR", taken_edge));
    else test_result(name, data === ID_VALUE, $sformatf("read of ID at edge %0d answered OKAY with %08h, expected %08h",
                                                        taken_edge, data, ID_VALUE));
  endtask

  task automatic run_reset_ahb();
    logic [31:0] data;
    bit error;
    clear_counters();
    start_traffic();
    random_traffic(600, 50);
    wait_cycles(200);

    // hresetn during a core-domain read
    ahb_abort = 1'b0;
    fork
      ahb_access(REG_DISPATCHED, 1'b0, '0, 3'd2, data, error);
      begin
        @(posedge hclk);
        @(posedge hclk);
        #(0.9);
        hresetn = 1'b0;
        repeat (6) @(posedge hclk);
        #(1.1);
        hresetn = 1'b1;
      end
    join

    // The address phase goes out in the third hclk cycle after hresetn rises
    repeat (2) @(posedge hclk);
    ahb_expect(REG_ID, ID_VALUE, "ID first after hresetn");
    ahb_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after hresetn");
    ahb_expect(REG_CONTROL, 32'h1, "CONTROL after hresetn");
    ahb_read(REG_DISPATCHED, data);
    if (data > dispatched_count || data == 0) fail($sformatf("DISPATCHED reads %0d with %0d drawn", data, dispatched_count));

    // CONTROL returns to its reset value
    settle(8000);
    check_counters(1'b0);
    ahb_write(REG_CONTROL, 32'h0);
    ahb_expect(REG_CONTROL, 32'h0, "CONTROL written 0");
    @(posedge hclk);
    #(0.4);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #(0.7);
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);
    ahb_expect(REG_CONTROL, 32'h1, "CONTROL after hresetn");
    start_traffic();
    random_traffic(50, 0);
    settle(4000);
    check_counters(1'b0);

    // First transfers straight after hresetn
    access_after_hresetn(1'b1);
    access_after_hresetn(1'b0);
  endtask

  task automatic run_reset_tap();
    logic [31:0] value;
    logic [15:0] status;
    logic out;
    tck_running = 1'b1;
    start_traffic();
    random_traffic(800, 60);
    tap_reset();
    tap_expect_idcode();

    // trst_n in the middle of a BYPASS shift, then IDCODE at once
    tap_instruction(4'b1111);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    repeat (5) tap_step(1'b0, 1'b1, out);
    #(tck_period * 0.3);
    trst_n = 1'b0;
    #(tck_period * 1.4);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, out);
    tap_expect_idcode();

    // trst_n with tck stopped
    tap_instruction(4'b0110);
    tck_running = 1'b0;
    #(tck_period * 2);
    trst_n = 1'b0;
    #(tck_period);
    trst_n = 1'b1;
    #(tck_period);
    tck_running = 1'b1;
    tap_step(1'b0, 1'b0, out);
    tap_expect_idcode();
    settle(10000);

    // MBIST start taken while groups wait, then rst_n with tck stopped: nothing may start
    step("TAP MBIST start with a group in the ring, tck stopped, rst_n");
    clear_counters();
    start_traffic();
    push_group_without_writebacks(4'b0011, 2'b01);
    wait_cycles(20);
    tap_mbist_start();
    tck_running = 1'b0;
    wait_cycles(30);
    start_ignored = 1;
    ahb_expect(REG_MBIST_STATUS, 32'h0001_0000, "MBIST_STATUS after a TAP start with a group in the ring");
    step("rst_n pulse");
    core_reset_pulse(10);
    wait_cycles(3000);
    if (mbist_runs != 0) fail("an MBIST run started after rst_n with tck stopped");
    ahb_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after rst_n with tck stopped");
    tck_running = 1'b1;
    tap_step(1'b0, 1'b0, out);
    wait_cycles(400);

    // MBIST start while the core is in reset, tck stopped before rst_n rises
    step("TAP MBIST start during rst_n, tck stopped");
    fork
      core_reset_pulse(400);
      begin
        wait_cycles(20);
        tap_mbist_start();
        tck_running = 1'b0;
      end
    join
    wait_cycles(3000);
    tck_running = 1'b1;
    tap_step(1'b0, 1'b0, out);
    tap_status(status);
    if (status !== 16'h0) fail($sformatf("TAP MBIST_STATUS %04h after reset, expected 0", status));
    wait_cycles(200);
    if (mbist_runs != 0) fail("an MBIST run started from a request made during reset");
    start_traffic();
    random_traffic(40, 0);
    settle(4000);
  endtask

  // A ring of one to a few groups, with random masks, gaps between draws and repeated completions
  task automatic run_shallow_ring();
    step("shallow ring");
    settle(4000);
    start_traffic();
    for (int index = 0; index < 600; index++) begin
      logic [3:0] mask = 4'($urandom);
      logic [1:0] uop_valid = 2'($urandom);
      if (mask == 0) mask = 4'b0101;
      if (uop_valid == 0) uop_valid = 2'b10;
      push_group_spaced(mask, uop_valid, 50, int'($urandom % 4), ($urandom % 2) == 0);
    end
    settle(8000);

    // Every slot of every group on every port, each completion sent twice
    step("writeback port sweep");
    start_traffic();
    for (int index = 0; index < 4 * DEPTH; index++) push_group_on_ports(2'(index / DEPTH), 1'b1);
    settle(8000);
  endtask

  // Ring: a full ring that turns over one group a cycle
  // dispatch_valid stays high throughout. With DEPTH groups in flight the oldest completes in cycle 0, and
  // every group drawn later completes LIFETIME - 4 cycles after its draw, so that a group is drawn and one
  // retired in every cycle.
  task automatic full_ring_turnover();
    localparam int LIFETIME = DEPTH;
    localparam int WINDOW_START = 400;
    localparam int WINDOW_END = 1400;
    int due_cycle [$];
    int due_group [$];
    int filled [$];
    int pending_write = -1;
    int full_cycles = 0;
    int group;
    int window_draws = 0;
    int window_retires = 0;
    bit drawing = 1'b1;
    step("full ring turning over");
    settle(4000);

    // Fill
    while (full_cycles < 8) begin
      direct_cycle();
      if (pending_write >= 0) direct_write(0, pending_write, 2'b01);
      pending_write = -1;
      dispatch_valid = 1'b1;
      dispatch_mask = 4'b0001;
      if (dispatch_ready === 1'b1) begin
        direct_draw(4'b0001, group);
        filled.push_back(group);
        pending_write = group;
      end
      else if (filled.size() == DEPTH) full_cycles++;
    end
    foreach (filled[position]) begin
      due_cycle.push_back(position);
      due_group.push_back(filled[position]);
    end

    // Turnover
    for (int t = 0; drawing || due_cycle.size() != 0 || pending_write >= 0; t++) begin
      if (t > 0) direct_cycle();
      else direct_base = cycle;
      if (pending_write >= 0) direct_write(0, pending_write, 2'b01);
      pending_write = -1;
      if (due_cycle.size() != 0 && due_cycle[0] == t) begin
        direct_writeback(0, 0, due_group[0], 0);
        void'(due_cycle.pop_front());
        void'(due_group.pop_front());
      end
      if (t == WINDOW_END) drawing = 1'b0;
      if (drawing) begin
        dispatch_valid = 1'b1;
        dispatch_mask = 4'b0001;
        if (dispatch_ready === 1'b1) begin
          direct_draw(4'b0001, group);
          pending_write = group;
          due_cycle.push_back(t + LIFETIME - 4);
          due_group.push_back(group);
          if (t >= WINDOW_START) window_draws++;
        end
      end
      if (freelist_retire_valid === 1'b1 && t >= WINDOW_START && t < WINDOW_END) window_retires++;
      if (t == 4)
        test_result("full_ring_retire_ready", freelist_retire_valid === 1'b1 && int'(freelist_retire_group) == filled[0] &&
                                              dispatch_ready === 1'b1,
                    $sformatf("cycle 4 shows freelist_retire_valid %b group %0d (oldest %0d) and dispatch_ready %b, expected 1 and 1",
                              freelist_retire_valid, freelist_retire_group, filled[0], dispatch_ready));
    end
    $display("TURNOVER lifetime_cycles %0d dispatch_per_kcycle %0d retire_per_kcycle %0d", LIFETIME,
             window_draws * 1000 / (WINDOW_END - WINDOW_START), window_retires * 1000 / (WINDOW_END - WINDOW_START));
    test_result("full_ring_turnover", window_draws == WINDOW_END - WINDOW_START && window_retires == WINDOW_END - WINDOW_START,
                $sformatf("%0d draws and %0d retires in cycles %0d to %0d at a lifetime of %0d cycles, expected %0d each",
                          window_draws, window_retires, WINDOW_START, WINDOW_END - 1, LIFETIME, WINDOW_END - WINDOW_START));
    settle(4000);
  endtask

  task automatic run_backpressure();
    // Full ring with dispatch held high: stalls
    settle(4000);
    clear_counters();
    start_traffic();
    for (int index = 0; index < DEPTH + 8; index++) push_group_without_writebacks(4'b1111, 2'b11);
    while (serial_count - serial_base < DEPTH && cycle < 100000) drive_cycle();
    wait_cycles(60);
    if (ring.size() != DEPTH) fail($sformatf("ring holds %0d groups, expected DEPTH", ring.size()));
    if (dispatch_ready !== 1'b0) fail("dispatch_ready high with the ring full");
    for (int index = 0; index < DEPTH + 8; index++) begin
      logic [127:0] op = '0;
      op[127:124] = OP_WRITEBACK;
      for (int cluster = 0; cluster < CLUSTERS; cluster++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          op[123] = (cluster != 0 || slot != 0);
          op[117:116] = 2'(cluster);
          op[115:114] = 2'(slot);
          op[111:96] = 16'(index);
          op[95] = 1'(slot);
          writeback_queue.push_back(op);
        end
    end
    settle(6000);
    check_counters(1'b1);
    if (stalls_count < 60) fail($sformatf("only %0d stall cycles counted", stalls_count));
  endtask

  // Held and reordered writebacks, and faults at every group of cluster 0

  int scatter_index = 0;

  function automatic logic [127:0] writeback_op(input int index, input int cluster, input int port, input int slot,
                                                input bit continued, input int hold, input bit fault);
    logic [127:0] op = '0;
    op[127:124] = OP_WRITEBACK;
    op[123] = continued;
    op[117:116] = 2'(cluster);
    op[115:114] = 2'(port);
    op[111:96] = 16'(index);
    op[95] = 1'(slot);
    op[87:80] = 8'(hold);
    if (fault) begin
      op[94] = 1'b1;
      op[93:88] = 6'($urandom);
      op[47:0] = {$urandom, $urandom};
    end
    return op;
  endfunction

  // Draws and writes a group whose writebacks the caller queues itself
  task automatic scatter_group(input logic [3:0] mask, input logic [1:0] uop_valid, output int index);
    push_group_without_writebacks(mask, uop_valid);
    index = scatter_index++;
  endtask

  // Every group holds one slot of one cluster back by LAG groups while the rest complete at once. Over eight
  // passes of the ring each group number has each cluster held with either slot. The early slot of the held
  // cluster is sent on every free port, and the held slots complete three cycles apart, so that a slot
  // completed by a writeback meant for another slot or group retires its group too soon.
  task automatic held_writeback_passes(input int passes);
    localparam int LAG = 5;
    int groups = passes * DEPTH;
    start_traffic();
    scatter_index = 0;
    for (int index = 0; index < groups; index++) begin
      int drawn;
      scatter_group(4'b1111, 2'b11, drawn);
    end
    for (int bundle = 0; bundle < groups + LAG; bundle++) begin
      bit continued = 1'b0;
      int held = bundle - LAG;
      int held_cluster = held >= 0 ? (held + held / DEPTH) % CLUSTERS : -1;
      int held_slot = held >= 0 ? ((held / DEPTH / 4) ^ held) & 1 : 0;
      int early_cluster = (bundle + bundle / DEPTH) % CLUSTERS;
      int early_slot = 1 - (((bundle / DEPTH / 4) ^ bundle) & 1);
      for (int cluster = 0; cluster < CLUSTERS; cluster++)
        for (int port = 0; port < WRITEBACK_PORTS; port++) begin
          int slot;
          int index = bundle;
          int turn = (port + bundle) % WRITEBACK_PORTS;
          if (cluster == held_cluster && turn == 0) begin
            index = held;
            slot = held_slot;
          end
          else if (bundle >= groups) continue;
          else if (cluster == early_cluster) slot = early_slot;
          else slot = turn / 2;
          writeback_queue.push_back(writeback_op(index, cluster, port, slot, continued, 2, 1'b0));
          continued = 1'b1;
        end
    end
  endtask

  // Random masks, with about half the groups holding some slots of one cluster back for two to seven
  // groups, so that runs of complete groups retire back to back up to a held one
  localparam int HELD_BUNDLES = 1024;
  localparam int HELD_ENTRIES = 16;
  logic [18:0] held_entry [HELD_BUNDLES][HELD_ENTRIES];
  int held_entries [HELD_BUNDLES];
  int held_per_cluster [HELD_BUNDLES][CLUSTERS];
  bit held_late [HELD_BUNDLES];

  task automatic held_writeback_random(input int groups);
    int bundles = 0;
    start_traffic();
    scatter_index = 0;
    for (int bundle = 0; bundle < HELD_BUNDLES; bundle++) begin
      held_entries[bundle] = 0;
      held_late[bundle] = 1'b0;
      for (int cluster = 0; cluster < CLUSTERS; cluster++) held_per_cluster[bundle][cluster] = 0;
    end

    for (int index = 0; index < groups; index++) begin
      logic [3:0] mask = 4'($urandom);
      logic [1:0] uop_valid = 2'($urandom);
      int held_cluster = ($urandom % 2) ? int'($urandom % CLUSTERS) : -1;
      logic [1:0] held_slots = 2'($urandom);
      int lag = 2 + int'($urandom % 6);
      int drawn;
      if (mask == 0) mask = 4'b0001;
      if (uop_valid == 0) uop_valid = 2'b01;
      if (held_slots == 0) held_slots = 2'b11;
      scatter_group(mask, uop_valid, drawn);
      for (int cluster = 0; cluster < CLUSTERS; cluster++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          bit held = cluster == held_cluster && held_slots[slot];
          int bundle = held ? index + lag : index;
          if (!mask[cluster] || !uop_valid[slot]) continue;

          // A cluster takes at most one writeback per port in a bundle
          while (held_per_cluster[bundle][cluster] == WRITEBACK_PORTS) bundle++;
          if (held) held_late[bundle] = 1'b1;
          held_entry[bundle][held_entries[bundle]] = {16'(index), 2'(cluster), 1'(slot)};
          held_entries[bundle]++;
          held_per_cluster[bundle][cluster]++;
          if (bundle >= bundles) bundles = bundle + 1;
        end
    end

    // Each cluster's writebacks of a bundle go on distinct ports
    for (int bundle = 0; bundle < bundles; bundle++) begin
      int used [CLUSTERS];
      int base [CLUSTERS];
      int hold = held_late[bundle] ? 2 + int'($urandom % 3) : int'($urandom % 2);
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        used[cluster] = 0;
        base[cluster] = int'($urandom % WRITEBACK_PORTS);
      end
      for (int position = 0; position < held_entries[bundle]; position++) begin
        int index = int'(held_entry[bundle][position][18:3]);
        int cluster = int'(held_entry[bundle][position][2:1]);
        int slot = int'(held_entry[bundle][position][0]);
        int port = (base[cluster] + used[cluster]) % WRITEBACK_PORTS;
        used[cluster]++;
        writeback_queue.push_back(writeback_op(index, cluster, port, slot, position != 0, hold, 1'b0));
      end
    end
  endtask

  // A fault in cluster 0 slot 0, then in slot 1, at every group number; each flush restarts at its group,
  // and a clean group between the rounds moves the fault to the next number
  task automatic fault_every_group();
    start_traffic();
    scatter_index = 0;
    for (int position = 0; position < DEPTH; position++)
      for (int round = 0; round < 3; round++) begin
        logic [3:0] mask = 4'($urandom) | 4'b0001;
        int index;
        scatter_group(mask, 2'b11, index);
        for (int cluster = 0; cluster < CLUSTERS; cluster++)
          for (int slot = 0; slot < SLOTS; slot++) begin
            bit fault = cluster == 0 && round == slot + 1;
            if (!mask[cluster]) continue;
            writeback_queue.push_back(writeback_op(index, cluster, (slot * 2 + cluster + position) % WRITEBACK_PORTS,
                                                   slot, cluster != 0 || slot != 0, 0, fault));
          end
        if (round != 0) settle(400);
      end
  endtask

  task automatic run_scatter();
    settle(4000);
    clear_counters();
    step("writebacks held back by five groups");
    held_writeback_passes(8);
    settle(16000);
    step("random held writebacks");
    held_writeback_random(600);
    settle(8000);
    step("faults at every group of cluster 0");
    fault_every_group();
    settle(4000);
    check_counters(1'b0);
  endtask

  // A write and then a read of one register in consecutive transfers: the read's address phase is taken at
  // the edge that ends the write's data phase
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data,
                                output int write_waits, output bit error);
    int waited = 0;
    error = 1'b0;
    read_data = '0;
    @(posedge hclk);
    #(0.2);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b1;
    hsize = 3'd2;
    hburst = 3'b000;
    @(negedge hclk);
    while (hreadyout !== 1'b1 && waited < 200) begin
      @(negedge hclk);
      waited++;
    end

    // Data phase of the write, address phase of the read
    @(posedge hclk);
    #(0.2);
    hwdata = data;
    hwrite = 1'b0;
    write_waits = 0;
    forever begin
      @(negedge hclk);
      if (hresp !== 1'b0) error = 1'b1;
      if (hreadyout === 1'b1 || write_waits > 200) break;
      write_waits++;
    end

    // Data phase of the read
    @(posedge hclk);
    #(0.2);
    hsel = 1'b0;
    htrans = 2'b00;
    waited = 0;
    forever begin
      @(negedge hclk);
      if (hresp !== 1'b0) error = 1'b1;
      if (hreadyout === 1'b1 || waited > 200) break;
      waited++;
    end
    read_data = hrdata;
  endtask

  task automatic control_read_after_write();
    for (int value = 0; value < 2; value++) begin
      string name = $sformatf("control_read_after_write_%0d", value);
      logic [31:0] data;
      int waits;
      bit error;
      string response;
      ahb_write(REG_CONTROL, 32'(1 - value));
      ahb_expect(REG_CONTROL, 32'(1 - value), "CONTROL before the write and read");
      ahb_write_read(REG_CONTROL, 32'(value), data, waits, error);
      response = error ? "ERROR" : "OKAY";
      test_result(name, !error && waits == 0 && data === 32'(value),
                  $sformatf("write of %0d with %0d wait states, then the read returns %08h with %s, expected %08h and OKAY",
                            value, waits, data, response, value));
      ahb_expect(REG_CONTROL, 32'(value), "CONTROL after the write and read");
    end
    ahb_write(REG_CONTROL, 32'h1);
    ahb_expect(REG_CONTROL, 32'h1, "CONTROL restored");
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    bit error;
    ahb_expect(REG_ID, ID_VALUE, "ID");
    ahb_expect(REG_CONTROL, 32'h1, "CONTROL reset value");
    ahb_expect(REG_COMMAND, 32'h0, "COMMAND");
    ahb_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS before a run");
    ahb_expect(12'h024, 32'h0, "undefined 0x024");
    ahb_expect(12'hFFC, 32'h0, "undefined 0xFFC");
    ahb_write(12'h024, 32'hFFFF_FFFF);
    ahb_expect(12'h024, 32'h0, "undefined 0x024 after a write");
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, ID_VALUE, "ID after a write");
    ahb_expect(REG_ID + 12'h3, ID_VALUE, "ID at a byte offset");
    ahb_expect(REG_CONTROL + 12'h2, 32'h1, "CONTROL at a byte offset");
    ahb_write(REG_MBIST_STATUS, 32'hFFFF_FFFF);
    ahb_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after a write");

    // Only 32-bit accesses
    for (int size = 0; size < 2; size++) begin
      ahb_access(REG_ID, 1'b0, '0, 3'(size), data, error);
      if (!error) fail($sformatf("hsize %0d read answered OKAY", size));
      ahb_access(REG_DISPATCHED, 1'b0, '0, 3'(size), data, error);
      if (!error) fail($sformatf("hsize %0d counter read answered OKAY", size));
      ahb_access(REG_CONTROL, 1'b1, 32'h0, 3'(size), data, error);
      if (!error) fail($sformatf("hsize %0d write answered OKAY", size));
    end
    ahb_expect(REG_CONTROL, 32'h1, "CONTROL after refused writes");

    // Counters against the ports, with flushes and stalls
    clear_counters();
    check_counters(1'b1);
    start_traffic();
    random_traffic(300, 25);
    fork
      repeat (20) begin
        ahb_read(REG_RETIRED, data);
        if (data > retired_count) fail($sformatf("RETIRED reads %0d ahead of %0d", data, retired_count));
      end
    join
    settle(8000);
    check_counters(1'b1);
    if (flushes_count == 0) fail("no flush in the counter traffic");
    for (int number = 0; number < 5; number++) ahb_write(REG_DISPATCHED + 12'(4 * number), 32'h0);
    check_counters(1'b1);

    // Counting disabled, then clear
    ahb_write(REG_CONTROL, 32'h0);
    wait_cycles(10);
    counting = 1'b0;
    start_traffic();
    random_traffic(60, 20);
    settle(6000);
    counting = 1'b1;
    check_counters(1'b1);
    ahb_write(REG_CONTROL, 32'h1);
    wait_cycles(10);
    clear_counters();
    check_counters(1'b1);
    start_traffic();
    random_traffic(40, 0);
    settle(4000);
    check_counters(1'b1);
    control_read_after_write();
  endtask

  task automatic run_tap();
    logic [31:0] value;
    logic [15:0] status;
    logic [63:0] scanned;
    tck_running = 1'b1;
    tap_reset();
    tap_expect_idcode();
    tap_expect_idcode();

    // BYPASS for every other code
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST_START || code == IR_MBIST_STATUS) continue;
      tap_instruction(4'(code));
      tap_shift(1'b0, 8, 32'hA5, value);
      if (value[7:0] !== 8'h4A) fail($sformatf("BYPASS with code %b shifts %02h, expected 4a", code[3:0], value[7:0]));
    end
    tap_instruction(IR_IDCODE);
    tap_expect_idcode();
    tap_status(status);
    if (status !== 16'h0) fail($sformatf("TAP MBIST_STATUS %04h before a run", status));

    // Scans that pause halfway, and captures that skip the shift
    tap_walk(14, 64'h1923, 64'h10, scanned);
    if ({scanned[11:10], scanned[5:4]} !== 4'b0001)
      fail($sformatf("instruction register captured %b through Pause-IR", {scanned[11:10], scanned[5:4]}));
    tap_walk(41, 64'hc000240001, '0, scanned);
    if ({scanned[38:23], scanned[18:3]} !== REVISION_IDCODE)
      fail($sformatf("IDCODE through Pause-DR reads %08h", {scanned[38:23], scanned[18:3]}));
    tap_walk(14, 64'h1af5, '0, scanned);
    tap_expect_idcode();

    // TAP while the core runs traffic
    start_traffic();
    random_traffic(300, 30);
    tap_instruction(IR_IDCODE);
    tap_expect_idcode();
    tap_reset();
    tap_expect_idcode();
    settle(8000);
  endtask

  // source is -1 where either start may own the run
  task automatic wait_mbist(input int runs_before, input int source);
    int waited = 0;
    logic [31:0] status;
    while (mbist_runs == runs_before && waited < 2000) begin
      drive_cycle();
      waited++;
    end
    if (mbist_runs == runs_before) fail("MBIST did not start");
    ahb_read(REG_MBIST_STATUS, status);
    if (status[31:17] !== '0 || status[15:4] !== '0 || status[2:0] !== 3'b001 ||
        (source >= 0 && status[3] !== 1'(source)) || (start_ignored >= 0 && status[16] !== 1'(start_ignored)))
      fail($sformatf("MBIST_STATUS %08h during a run, start ignored expected %0d", status, start_ignored));
    waited = 0;
    while (mbist_active && waited < 20000) begin
      drive_cycle();
      waited++;
    end
    if (mbist_active) fail("MBIST did not end");
    wait_cycles(20);
  endtask

  function automatic logic [15:0] mbist_passed(input bit source);
    return {2'b00, 10'b0, source, 1'b1, 1'b1, 1'b0};
  endfunction

  // The AHB word of MBIST_STATUS: the status with the start-ignored flag in bit 16
  function automatic logic [31:0] status_word(input logic [15:0] status);
    return {15'b0, start_ignored == 1, status};
  endfunction

  task automatic check_mbist_views(input logic [15:0] expected, input bit through_tap);
    logic [15:0] status;
    ahb_expect(REG_MBIST_STATUS, status_word(expected), "MBIST_STATUS");
    if (through_tap) begin
      tap_status(status);
      if (status !== expected) fail($sformatf("TAP MBIST_STATUS %04h, expected %04h", status, expected));
    end
  endtask

  // TAP starts at the edges of Update-DR
  // IEEE 1149.1 takes a data register's update at the falling edge of tck in Update-DR, so a start is
  // requested there even when tck stops at 0 right after it.
  task automatic tap_start_tck_stopped();
    string name = "tap_start_tck_stopped";
    logic [63:0] unused;
    logic out;
    int runs;
    bit started;
    int waited = 0;
    step("TAP start with tck stopped after the falling edge in Update-DR");
    settle(2000);
    mbist_permitted = 1'b1;
    start_ignored = 0;
    runs = mbist_runs;
    tap_instruction(IR_MBIST_START);
    tap_walk(5, 64'b11001, 64'b01000, unused);
    tck_running = 1'b0;
    @(negedge tck);
    tms = 1'b0;
    while (mbist_runs == runs && waited < 100) begin
      drive_cycle();
      waited++;
    end
    started = mbist_runs != runs;
    if (started) test_result(name, 1'b1, $sformatf("a run started %0d clk cycles after tck stopped in Update-DR", waited));
    else test_result(name, 1'b0, $sformatf("no run in 100 clk cycles with tck stopped in Update-DR, dispatch_ready %b",
                                         dispatch_ready));
    if (started) wait_mbist(runs, 1);

    // Out of Update-DR, which must not request a second start
    tck_running = 1'b1;
    tap_step(1'b0, 1'b0, out);
    if (!started) begin
      wait_cycles(100);
      if (mbist_runs != runs) wait_mbist(runs, 1);
    end
    wait_cycles(20);
    ahb_expect(REG_MBIST_STATUS, 32'h0000_000E, "MBIST_STATUS after a TAP start with tck stopped in Update-DR");
    mbist_permitted = 1'b0;
  endtask

  // A core reset with the TAP in Pause-DR and tck stopped, then Update-DR entered at the second rising edge
  // of tck after it, which must request a start
  task automatic tap_start_second_edge();
    string name = "tap_start_second_edge_after_reset";
    logic [63:0] unused;
    logic out;
    int runs;
    int waited = 0;
    step("TAP start entering Update-DR at the second tck edge after rst_n");
    settle(2000);
    tap_instruction(IR_MBIST_START);
    tap_walk(5, 64'b01001, 64'b01000, unused);
    tck_running = 1'b0;
    @(negedge tck);
    tms = 1'b1;
    core_reset_pulse(10);
    first_core_cycle();
    settle(2000);
    mbist_permitted = 1'b1;
    runs = mbist_runs;
    tck_running = 1'b1;
    @(posedge tck);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    while (mbist_runs == runs && waited < 200) begin
      drive_cycle();
      waited++;
    end
    if (mbist_runs != runs) test_result(name, 1'b1, "a run started");
    else test_result(name, 1'b0, "no run in 200 clk cycles");
    if (mbist_runs != runs) begin
      wait_mbist(runs, 1);
      check_mbist_views(mbist_passed(1'b1), 1'b1);
    end
    mbist_permitted = 1'b0;
  endtask

  task automatic run_mbist_tap();
    int runs;
    tck_running = 1'b1;
    tap_reset();
    settle(2000);
    mbist_permitted = 1'b1;
    runs = mbist_runs;
    tap_mbist_start();
    wait_mbist(runs, 1);
    if (mbist_runs != runs + 1) fail("TAP start gave more than one run");
    check_mbist_views(mbist_passed(1'b1), 1'b1);
    mbist_permitted = 1'b0;

    // A start while busy is ignored, from the TAP and then from AHB. Each refusal sets the flag, and the
    // start taken between them clears it.
    step("TAP start while busy");
    mbist_permitted = 1'b1;
    runs = mbist_runs;
    tap_mbist_start();
    while (mbist_runs == runs) drive_cycle();
    ahb_expect(REG_MBIST_STATUS, 32'h0000_0009, "MBIST_STATUS of a TAP run");
    wait_cycles(100);
    tap_mbist_start();
    wait_cycles(8);
    start_ignored = 1;
    ahb_expect(REG_MBIST_STATUS, 32'h0001_0009, "MBIST_STATUS after a TAP start while busy");
    wait_mbist(runs, 1);
    wait_cycles(200);
    if (mbist_runs != runs + 1) fail("a TAP start while MBIST was busy began another run");
    check_mbist_views(mbist_passed(1'b1), 1'b1);

    step("AHB start while busy");
    runs = mbist_runs;
    ahb_write(REG_COMMAND, 32'h1);
    while (mbist_runs == runs) drive_cycle();
    start_ignored = 0;
    ahb_expect(REG_MBIST_STATUS, 32'h0000_0001, "MBIST_STATUS of an AHB run after a refused start");
    wait_cycles(100);
    ahb_write(REG_COMMAND, 32'h1);
    start_ignored = 1;
    ahb_expect(REG_MBIST_STATUS, 32'h0001_0001, "MBIST_STATUS after an AHB start while busy");
    tap_mbist_start();
    wait_mbist(runs, 0);
    wait_cycles(200);
    if (mbist_runs != runs + 1) fail("a start while MBIST was busy began another run");
    check_mbist_views(mbist_passed(1'b0), 1'b1);
    mbist_permitted = 1'b0;

    stalls_around_mbist();

    // Traffic after the run sees clean flags
    start_traffic();
    random_traffic(200, 30);
    settle(8000);

    tap_start_tck_stopped();
    tap_start_second_edge();
  endtask

  task automatic run_mbist_ahb();
    int runs;
    logic [15:0] status;
    tck_running = 1'b1;
    tap_reset();
    settle(2000);

    // A start during traffic is ignored
    start_traffic();
    for (int step = 0; step < 400; step++) push_group(4'b1111, 2'b11, 0);
    wait_cycles(100);
    ahb_write(REG_COMMAND, 32'h1);
    wait_cycles(100);
    settle(8000);
    if (mbist_runs != 0) fail("AHB start during traffic began an MBIST run");
    start_ignored = 1;
    ahb_expect(REG_MBIST_STATUS, 32'h0001_0000, "MBIST_STATUS after a refused start");

    // AHB start, which clears the flag
    mbist_permitted = 1'b1;
    runs = mbist_runs;
    ahb_write(REG_COMMAND, 32'h1);
    start_ignored = 0;
    wait_mbist(runs, 0);
    check_mbist_views(mbist_passed(1'b0), 1'b1);

    // TAP and AHB starts in the same window start one run, and the later one is refused
    start_ignored = -1;
    runs = mbist_runs;
    fork
      tap_mbist_start();
      begin
        wait_cycles(250);
        ahb_write(REG_COMMAND, 32'h1);
      end
    join
    wait_mbist(runs, -1);
    wait_cycles(300);
    if (mbist_runs != runs + 1) fail($sformatf("TAP and AHB starts gave %0d runs", mbist_runs - runs));
    tap_status(status);
    if (status[2:0] !== 3'b110 || status[15:4] !== '0) fail($sformatf("TAP MBIST_STATUS %04h after a joint start", status));
    start_ignored = 1;
    ahb_expect(REG_MBIST_STATUS, status_word(status), "MBIST_STATUS against the TAP view");
    mbist_permitted = 1'b0;

    // The flag after a core reset, starts refused during a flush, both sources in one cycle, and reads
    // around the cycle in which the flag sets
    core_reset_clears_flag();
    start_during_flush(1'b0);
    core_reset_clears_flag();
    start_during_flush(1'b1);
    joint_starts();
    flag_read_sweep();

    start_traffic();
    random_traffic(200, 30);
    settle(8000);
  endtask

  // Status sweep
  // Each trial starts a run from AHB on an hclk edge placed mid-way between two
  // clk edges, and launches one AHB and one TAP read of MBIST_STATUS a whole
  // number of clk cycles later. The next trial launches both one cycle later,
  // so the reads meet every cycle around the end of the run. The window is set
  // for clk at 1.0667 ns.
  localparam int SWEEP_TRIALS = 12;
  localparam int SWEEP_AHB_LEAD = 13;
  localparam int SWEEP_TAP_LEAD = 6;

  real clk_rise = 0.0;
  real clk_cycle = 1.0;
  always @(posedge clk) begin
    clk_cycle = $realtime - clk_rise;
    clk_rise = $realtime;
  end

  // Lengthens one low phase of hclk so that a rising edge falls at time at
  task automatic place_hclk_edge(input real at);
    @(posedge hclk);
    hclk_extra = at - $realtime - hclk_period;
    if (hclk_extra < -0.001) fail($sformatf("hclk edge asked for %.3f ns, at %.3f ns", at, $realtime));
    while (hclk_extra > hclk_period - 0.0005) hclk_extra -= hclk_period;
  endtask

  task automatic place_tck_edge(input real at);
    @(posedge tck);
    tck_extra = at - $realtime - tck_period;
    if (tck_extra < tck_period - 0.001) fail($sformatf("tck edge asked for %.3f ns, at %.3f ns", at, $realtime));
    while (tck_extra > tck_period - 0.0005) tck_extra -= tck_period;
  endtask

  // The transfer's address phase is driven after the hclk edge at time at
  task automatic ahb_write_at(input real at, input logic [11:0] address, input logic [31:0] data);
    place_hclk_edge(at);
    #(at - $realtime - hclk_period / 2.0);
    ahb_write(address, data);
  endtask

  task automatic ahb_status_at(input real at, output logic [15:0] status);
    logic [31:0] data;
    place_hclk_edge(at);
    #(at - $realtime - hclk_period / 2.0);
    ahb_read(REG_MBIST_STATUS, data);
    status = data[15:0];
  endtask

  // A data scan whose first rising edge, out of Run-Test/Idle, falls at time at
  task automatic tap_status_at(input real at, output logic [15:0] status);
    logic [31:0] value;
    place_tck_edge(at);
    #(at - $realtime - 0.75 * tck_period);
    tap_shift(1'b0, 16, 32'h0, value);
    status = value[15:0];
  endtask

  // Starts a run from AHB on an hclk edge ten and a half clk cycles ahead, and returns its time
  task automatic sweep_start(output real start);
    @(posedge clk);
    start = clk_rise + 10.5 * clk_cycle;
    ahb_write_at(start, REG_COMMAND, 32'h1);
  endtask

  task automatic sweep_wait_end(input int runs);
    int waited = 0;
    while ((mbist_runs == runs || mbist_active || dispatch_ready !== 1'b1) && waited < 3000) begin
      drive_cycle();
      waited++;
    end
    if (waited == 3000) fail("MBIST run of the sweep did not end");
  endtask

  task automatic sweep_check(input string view, input logic [15:0] status [SWEEP_TRIALS]);
    int first_done = SWEEP_TRIALS;
    string shown = "";
    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      shown = {shown, $sformatf(" %04h", status[trial])};
      if (status[trial] !== 16'h0001 && status[trial] !== 16'h0006)
        fail($sformatf("%s MBIST_STATUS %04h in sweep trial %0d: busy, or done with pass, expected", view, status[trial],
                       trial));
      if (status[trial] === 16'h0006 && first_done == SWEEP_TRIALS) first_done = trial;
      if (status[trial] === 16'h0001 && first_done < SWEEP_TRIALS)
        fail($sformatf("%s MBIST_STATUS busy again in sweep trial %0d", view, trial));
    end
    step($sformatf("%s reads%s", view, shown));
    if (first_done < 3 || first_done > SWEEP_TRIALS - 3)
      fail($sformatf("%s sweep turns to done at trial %0d, not inside the window", view, first_done));
  endtask

  task automatic run_mbist_sweep();
    real start;
    int runs;
    int end_offset;
    logic [15:0] ahb_status [SWEEP_TRIALS];
    logic [15:0] tap_status [SWEEP_TRIALS];
    tck_running = 1'b1;
    tap_reset();
    settle(2000);
    mbist_permitted = 1'b1;
    tap_instruction(IR_MBIST_STATUS);

    // Reference run: the clk cycle at which dispatch_ready returns
    runs = mbist_runs;
    sweep_start(start);
    sweep_wait_end(runs);
    end_offset = $rtoi(($realtime - start) / clk_cycle);
    step($sformatf("MBIST run from AHB ends %0d clk cycles after its start", end_offset));
    wait_cycles(20);

    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      runs = mbist_runs;
      sweep_start(start);
      fork
        ahb_status_at(start + (end_offset - SWEEP_AHB_LEAD + trial) * clk_cycle, ahb_status[trial]);
        tap_status_at(start + (end_offset - SWEEP_TAP_LEAD + trial) * clk_cycle, tap_status[trial]);
      join
      sweep_wait_end(runs);
      wait_cycles(20);
    end
    sweep_check("AHB", ahb_status);
    sweep_check("TAP", tap_status);
    mbist_permitted = 1'b0;
  endtask

  // Start-ignored flag and STALLS around MBIST runs

  // STALLS across an MBIST run. A start is taken only with the ring empty and no flush, where nothing else holds
  // dispatch_ready low, so the nearest stalls lie before the ring drains and after it fills again. Here
  // dispatch_valid rises in the first cycle that the run holds dispatch_ready low and stays high until the
  // first draw after the run, and none of those cycles may count.
  task automatic stalls_around_mbist();
    int drawn;
    int stalls_before;
    int runs;
    step("STALLS around an MBIST run");
    settle(4000);
    clear_counters();

    // A full ring with dispatch_valid held high, then drained
    start_traffic();
    scatter_index = 0;
    for (int index = 0; index < DEPTH + 4; index++) scatter_group(4'b0001, 2'b01, drawn);
    while (serial_count - serial_base < DEPTH && cycle < 200000) drive_cycle();
    wait_cycles(30);
    for (int index = 0; index < DEPTH + 4; index++) writeback_queue.push_back(writeback_op(index, 0, 0, 0, 1'b0, 0, 1'b0));
    settle(4000);
    stalls_before = stalls_count;
    if (stalls_before < 30) fail($sformatf("only %0d stall cycles before the run", stalls_before));
    ahb_expect(REG_STALLS, stalls_before, "STALLS before the run");

    // The run, with the next groups waiting for it
    mbist_permitted = 1'b1;
    held_stalls = 0;
    draw_after_start = 1'b1;
    start_traffic();
    scatter_index = 0;
    for (int index = 0; index < DEPTH + 4; index++) scatter_group(4'b0001, 2'b01, drawn);
    wait_cycles(4);
    runs = mbist_runs;
    ahb_write(REG_COMMAND, 32'h1);
    start_ignored = 0;
    wait_mbist(runs, 0);
    if (!valid_at_hold_start) fail("dispatch_valid was low in the first cycle of the run");
    if (held_stalls < 6 * 128) fail($sformatf("dispatch_valid high against the run for %0d cycles only", held_stalls));
    if (stalls_count != stalls_before) fail($sformatf("the bench counted %0d stalls in the run", stalls_count - stalls_before));
    ahb_expect(REG_STALLS, stalls_before, "STALLS after the run");
    mbist_permitted = 1'b0;
    step($sformatf("%0d cycles with dispatch_valid high held by the run, none counted", held_stalls));

    // The ring fills again behind the run and stalls, then drains
    while (serial_count - serial_base < DEPTH && cycle < 200000) drive_cycle();
    wait_cycles(30);
    for (int index = 0; index < DEPTH + 4; index++) writeback_queue.push_back(writeback_op(index, 0, 0, 0, 1'b0, 0, 1'b0));
    settle(4000);
    if (stalls_count - stalls_before < 30) fail($sformatf("only %0d stall cycles after the run", stalls_count - stalls_before));
    check_counters(1'b1);
  endtask

  task automatic core_reset_clears_flag();
    step("core reset clears the flag");
    core_reset_pulse(10);
    first_core_cycle();
    settle(2000);
    ahb_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after core reset");
  endtask

  // Walks the TAP from Run-Test/Idle into Exit1-DR of MBIST_START with a 1 shifted in, and stops tck there.
  // The update, and with it the start request, comes only once tck runs again and passes through Update-DR,
  // because the update is taken at the falling edge of tck in Update-DR.
  task automatic tap_park_start();
    logic [63:0] unused;
    tap_instruction(IR_MBIST_START);
    tap_walk(4, 64'b1001, 64'b1000, unused);
    tck_running = 1'b0;
    @(negedge tck);
    tms = 1'b1;
  endtask

  // Runs tck again from the parked start through Update-DR into Run-Test/Idle
  task automatic tap_release_start();
    tck_running = 1'b1;
    @(posedge tck);
    @(negedge tck);
    tms = 1'b0;
    @(posedge tck);
  endtask

  // A start request from AHB or the TAP while a flush walks a ring of 120 groups. The ring is empty after the
  // flush, so a request that came late would start a run.
  task automatic start_during_flush(input bit through_tap);
    int drawn;
    int runs = mbist_runs;
    step($sformatf("%s start during a flush", through_tap ? "TAP" : "AHB"));
    if (through_tap) tap_park_start();
    start_traffic();
    scatter_index = 0;
    for (int index = 0; index < 120; index++) scatter_group(4'b0001, 2'b01, drawn);
    while (serial_count - serial_base < 120 && cycle < 200000) drive_cycle();
    wait_cycles(4);
    writeback_queue.push_back(writeback_op(0, 0, 0, 0, 1'b0, 0, 1'b1));
    while (!flush_window && cycle < 200000) drive_cycle();
    if (through_tap) begin
      tap_release_start();
      wait_cycles(8);
    end
    else ahb_write(REG_COMMAND, 32'h1);
    if (!flush_window) fail("the flush ended before the start request arrived");
    start_ignored = 1;
    settle(4000);
    if (mbist_runs != runs) fail("a start during a flush began an MBIST run");
    ahb_expect(REG_MBIST_STATUS, 32'h0001_0000, "MBIST_STATUS after a start during a flush");
  endtask

  // A data scan of MBIST_START with 1 from Run-Test/Idle, which leaves Update-DR on the tck edge at time at
  task automatic tap_start_at(input real at);
    logic [31:0] unused;
    place_tck_edge(at - 5.0 * tck_period);
    #(at - 5.0 * tck_period - $realtime - 0.75 * tck_period);
    tap_shift(1'b0, 1, 32'h1, unused);
  endtask

  task automatic ahb_word_at(input real at, input logic [11:0] address, output logic [31:0] data);
    place_hclk_edge(at);
    #(at - $realtime - hclk_period / 2.0);
    ahb_read(address, data);
  endtask

  // Whole clk cycles from a start placed half a cycle after a clk edge to the edge at which the run drops
  // dispatch_ready
  task automatic start_latency(input bit through_tap, output int cycles);
    real at;
    int holds = ready_holds;
    int runs = mbist_runs;
    @(posedge clk);
    at = clk_rise + 220.5 * clk_cycle;
    if (through_tap) tap_start_at(at);
    else ahb_write_at(at, REG_COMMAND, 32'h1);
    while (ready_holds == holds && cycle < 200000) drive_cycle();
    cycles = $rtoi($floor((hold_start_time - at) / clk_cycle));
    start_ignored = 0;
    sweep_wait_end(runs);
    wait_cycles(20);
  endtask

  // A TAP start leaving Update-DR at time at and an AHB start on the hclk edge offset clk cycles later
  task automatic joint_start_at(input real at, input int offset);
    fork
      tap_start_at(at);
      ahb_write_at(at + offset * clk_cycle, REG_COMMAND, 32'h1);
    join
  endtask

  // Both sources in one cycle. The requests cross into clk through synchronizers, so their cycles are set from
  // the ports: each start is placed half a clk cycle from a clk edge, where its synchronizer takes it on a
  // known edge, and a run from each source alone gives its delay to the edge at which dispatch_ready falls.
  // Trials then move the AHB start from two cycles ahead of the TAP's to two cycles behind it. Only the
  // trial in which both arrive in one cycle leaves the flag clear, and the AHB start owns that run. The same
  // placement with a group in the ring refuses both in one cycle.
  task automatic joint_starts();
    int ahb_cycles;
    int tap_cycles;
    int runs;
    real at;
    int offsets [5] = '{-2, -1, 1, 2, 0};
    logic [31:0] expected;
    step("AHB and TAP starts in one cycle");
    tap_instruction(IR_MBIST_START);
    mbist_permitted = 1'b1;
    start_latency(1'b0, ahb_cycles);
    start_latency(1'b1, tap_cycles);
    step($sformatf("dispatch_ready falls %0d cycles after an AHB start and %0d after a TAP start", ahb_cycles,
                   tap_cycles));
    foreach (offsets[trial]) begin
      runs = mbist_runs;
      @(posedge clk);
      at = clk_rise + 220.5 * clk_cycle;
      joint_start_at(at, tap_cycles - ahb_cycles - offsets[trial]);
      sweep_wait_end(runs);
      wait_cycles(300);
      if (mbist_runs != runs + 1) fail($sformatf("starts %0d cycles apart gave %0d runs", offsets[trial], mbist_runs - runs));
      if (offsets[trial] == 0) expected = 32'h0000_0006;
      else if (offsets[trial] < 0) expected = 32'h0001_000E;
      else expected = 32'h0001_0006;
      ahb_expect(REG_MBIST_STATUS, expected, $sformatf("MBIST_STATUS with the AHB start %0d cycles after the TAP start",
                                                       -offsets[trial]));
    end
    mbist_permitted = 1'b0;

    step("AHB and TAP starts in one cycle with a group in the ring");
    start_traffic();
    push_group_without_writebacks(4'b0100, 2'b10);
    wait_cycles(20);
    runs = mbist_runs;
    @(posedge clk);
    at = clk_rise + 220.5 * clk_cycle;
    joint_start_at(at, tap_cycles - ahb_cycles);
    wait_cycles(300);
    if (mbist_runs != runs) fail("starts in one cycle with a group in the ring began a run");
    start_ignored = 1;
    ahb_expect(REG_MBIST_STATUS, 32'h0001_0006, "MBIST_STATUS after both starts refused in one cycle");
    core_reset_clears_flag();
  endtask

  // AHB reads launched a cycle apart around the edge at which a refused TAP start sets the flag. A read takes
  // the register at one clk edge of its wait states, so each returns 0 or 0x10000, the values must not go back,
  // and the window must hold both.
  localparam int READ_TRIALS = 12;

  task automatic flag_read_sweep();
    int tap_cycles;
    int first_set = READ_TRIALS;
    real at;
    logic [31:0] data;
    string shown = "";
    step("reads around the cycle in which the flag sets");
    tap_instruction(IR_MBIST_START);
    mbist_permitted = 1'b1;
    start_latency(1'b1, tap_cycles);
    mbist_permitted = 1'b0;
    for (int trial = 0; trial < READ_TRIALS; trial++) begin
      core_reset_pulse(10);
      first_core_cycle();
      start_traffic();
      push_group_without_writebacks(4'b0001, 2'b01);
      wait_cycles(20);
      @(posedge clk);
      at = clk_rise + 220.5 * clk_cycle;
      fork
        tap_start_at(at);
        ahb_word_at(at + (tap_cycles - 12 + trial) * clk_cycle, REG_MBIST_STATUS, data);
      join
      shown = {shown, $sformatf(" %0h", data)};
      if (data !== 32'h0 && data !== 32'h0001_0000)
        fail($sformatf("MBIST_STATUS reads %08h in read trial %0d, 0 or 10000 expected", data, trial));
      if (data === 32'h0001_0000 && first_set == READ_TRIALS) first_set = trial;
      if (data === 32'h0 && first_set < READ_TRIALS) fail($sformatf("the flag read clear again in read trial %0d", trial));
      wait_cycles(20);
      start_ignored = 1;
      ahb_expect(REG_MBIST_STATUS, 32'h0001_0000, "MBIST_STATUS after a read trial");
    end
    step($sformatf("reads%s", shown));
    if (first_set < 1 || first_set > READ_TRIALS - 2)
      fail($sformatf("the reads turn to the set flag at trial %0d, not inside the window", first_set));
    core_reset_clears_flag();
  endtask

`ifdef SRAM_FAULTS
  // Fault runs
  // sram_faults plants one flipped bit in one SRAM instance, named here by a
  // part of its path, in fail-bit order.
  localparam int MARCH_ACCESSES = 5 * 128;
  string sram_instance [SRAMS] = '{"u_bank0.u_sram0", "u_bank0.u_sram1", "u_bank1.u_sram0", "u_bank1.u_sram1",
                                   "u_bank2.u_sram0", "u_bank2.u_sram1", "u_bank3.u_sram0", "u_bank3.u_sram1",
                                   "u_pc_store", "u_exception_sram"};

  // A run from AHB (source 0) or the TAP (source 1), read back in both views. March C- writes and
  // reads every word five times on each SRAM, and nothing else may reach them meanwhile.
  task automatic mbist_counted(input bit source, input logic [15:0] expected);
    int unsigned writes_before [$] = sram_faults::writes_of;
    int unsigned reads_before [$] = sram_faults::reads_of;
    int runs = mbist_runs;
    if (source) tap_mbist_start();
    else ahb_write(REG_COMMAND, 32'h1);
    wait_mbist(runs, source);
    check_mbist_views(expected, 1'b1);
    for (int number = 0; number < sram_faults::instances(); number++)
      if (sram_faults::writes_of[number] - writes_before[number] != MARCH_ACCESSES ||
          sram_faults::reads_of[number] - reads_before[number] != MARCH_ACCESSES)
        fail($sformatf("%s saw %0d writes and %0d reads in one MBIST run, expected %0d each", sram_faults::path_of[number],
                       sram_faults::writes_of[number] - writes_before[number],
                       sram_faults::reads_of[number] - reads_before[number], MARCH_ACCESSES));
  endtask

  task automatic run_mbist_faults();
    string pattern = "";
    string side = "write";
    int planted = 0;
    void'($value$plusargs("sram_fault=%s", pattern));
    void'($value$plusargs("sram_fault_side=%s", side));
    tck_running = 1'b1;
    tap_reset();
    settle(2000);
    if (sram_faults::instances() != SRAMS)
      fail($sformatf("%0d instances of the SRAM model, expected %0d", sram_faults::instances(), SRAMS));
    sram_faults::clear();
    mbist_permitted = 1'b1;
    mbist_counted(1'b0, mbist_passed(1'b0));

    for (int sram = 0; sram < SRAMS; sram++) begin
      if (pattern != "" && !sram_faults::contains(sram_instance[sram], pattern)) continue;
      for (int source = 0; source < 2; source++) begin
        int hits = sram_faults::plant(sram_instance[sram], side == "read");
        string start = "AHB";
        if (source) start = "the TAP";
        if (hits != 1) fail($sformatf("%s names %0d SRAM instances", sram_instance[sram], hits));
        step($sformatf("%s fault in %s, start from %s", side, sram_instance[sram], start));
        mbist_counted(1'(source), {2'b00, 10'(1 << sram), 1'(source), 3'b010});
        sram_faults::clear();
        planted++;
      end
    end
    if (planted == 0) fail($sformatf("+sram_fault=%s names no SRAM", pattern));

    // Fail bits clear at the next run
    mbist_counted(1'b1, mbist_passed(1'b1));
    mbist_permitted = 1'b0;
  endtask
`endif

  // Main sequence and watchdog
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("trace=%d", trace_cycles));
    drive_delay = clk_period * 0.2;
    case (test_name)
      "ring": case_names = '{"ring_refill", "ring_wrap", "ring_drain"};
      "exceptions": case_names = '{"exceptions_all_slots", "exceptions_late_fault", "exceptions_late_writeback",
                                   "exceptions_redraw"};
      "backpressure": case_names = '{"backpressure_late_writes", "backpressure_held_writes",
                                     "backpressure_write_after_flush", "backpressure_walk_hold"};
      default: case_names.delete();
    endcase
    for (int cluster = 0; cluster < CLUSTERS; cluster++) write_busy[cluster] = 1'b0;
    start_up();
    foreach (case_names[position]) run_case(case_names[position]);
    if (test_name == "reset_tap" || test_name == "tap" || test_name == "mbist_tap" || test_name == "mbist_ahb")
      tck_running = 1'b1;
    case (test_name)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_ahb": run_reset_ahb();
      "reset_tap": run_reset_tap();
      "backpressure": run_backpressure();
      "exceptions": run_exceptions();
      "ring": begin
        run_shallow_ring();
        full_ring_turnover();
      end
      "ahb": run_ahb();
      "tap": run_tap();
      "mbist_tap": run_mbist_tap();
      "mbist_ahb": run_mbist_ahb();
      "scatter": run_scatter();
      "mbist_sweep": run_mbist_sweep();
`ifdef SRAM_FAULTS
      "mbist_faults": run_mbist_faults();
`endif
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    settle(4000);
    if (events_pending()) fail("registers still due at the end");
`ifdef SRAM_FAULTS
    sram_faults::report();
`endif
    $display("summary: %0d groups drawn, %0d retires, %0d flushes, %0d MBIST runs", serial_count, total_retires,
             flush_count, mbist_runs);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200000.0);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $error("watchdog");
    $finish;
  end

endmodule
