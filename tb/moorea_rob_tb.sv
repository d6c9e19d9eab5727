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
  always #(clk_period / 2.0) clk = ~clk;
  always #(hclk_period / 2.0) hclk = ~hclk;
  always begin
    #(tck_period / 2.0);
    if (tck_running) tck = ~tck;
    else tck = 1'b0;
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
    if (dispatch_valid && dispatch_ready !== 1'b1 && counting && !core_held()) stalls_count++;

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
    if (value !== IDCODE) fail($sformatf("IDCODE reads %08h, expected %08h", value, IDCODE));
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

  // Resets
  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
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
        ahb_expect(REG_ID, {AHB_ID_TAG, VERSION, 8'(DEPTH)}, "ID during core reset");
      end
    join
    start_traffic();
    random_traffic(100, 30);
    first_core_cycle();
    settle(6000);
    check_counters(1'b0);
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
    ahb_expect(REG_ID, {AHB_ID_TAG, VERSION, 8'(DEPTH)}, "ID first after hresetn");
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

  task automatic run_ahb();
    logic [31:0] data;
    bit error;
    ahb_expect(REG_ID, {AHB_ID_TAG, VERSION, 8'(DEPTH)}, "ID");
    ahb_expect(REG_CONTROL, 32'h1, "CONTROL reset value");
    ahb_expect(REG_COMMAND, 32'h0, "COMMAND");
    ahb_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS before a run");
    ahb_expect(12'h024, 32'h0, "undefined 0x024");
    ahb_expect(12'hFFC, 32'h0, "undefined 0xFFC");
    ahb_write(12'h024, 32'hFFFF_FFFF);
    ahb_expect(12'h024, 32'h0, "undefined 0x024 after a write");
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, {AHB_ID_TAG, VERSION, 8'(DEPTH)}, "ID after a write");
    ahb_expect(REG_ID + 12'h3, {AHB_ID_TAG, VERSION, 8'(DEPTH)}, "ID at a byte offset");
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
    if ({scanned[38:23], scanned[18:3]} !== IDCODE)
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
    if (status[31:4] !== '0 || status[2:0] !== 3'b001 || (source >= 0 && status[3] !== 1'(source)))
      fail($sformatf("MBIST_STATUS %08h during a run", status));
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

  task automatic check_mbist_views(input logic [15:0] expected, input bit through_tap);
    logic [15:0] status;
    ahb_expect(REG_MBIST_STATUS, {16'b0, expected}, "MBIST_STATUS");
    if (through_tap) begin
      tap_status(status);
      if (status !== expected) fail($sformatf("TAP MBIST_STATUS %04h, expected %04h", status, expected));
    end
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

    // A start while busy is ignored
    mbist_permitted = 1'b1;
    runs = mbist_runs;
    tap_mbist_start();
    while (mbist_runs == runs) drive_cycle();
    wait_cycles(100);
    tap_mbist_start();
    ahb_write(REG_COMMAND, 32'h1);
    wait_mbist(runs, 1);
    wait_cycles(200);
    if (mbist_runs != runs + 1) fail("a start while MBIST was busy began another run");
    check_mbist_views(mbist_passed(1'b1), 1'b1);
    mbist_permitted = 1'b0;

    // Traffic after the run sees clean flags
    start_traffic();
    random_traffic(200, 30);
    settle(8000);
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
    ahb_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after a refused start");

    // AHB start
    mbist_permitted = 1'b1;
    runs = mbist_runs;
    ahb_write(REG_COMMAND, 32'h1);
    wait_mbist(runs, 0);
    check_mbist_views(mbist_passed(1'b0), 1'b1);

    // TAP and AHB starts in the same window start one run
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
    ahb_expect(REG_MBIST_STATUS, {16'b0, status}, "MBIST_STATUS against the TAP view");
    mbist_permitted = 1'b0;

    start_traffic();
    random_traffic(200, 30);
    settle(8000);
  endtask

  // Main sequence and watchdog
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("trace=%d", trace_cycles));
    drive_delay = clk_period * 0.2;
    case (test_name)
      "ring": case_names = '{"ring_refill", "ring_wrap", "ring_drain"};
      "exceptions": case_names = '{"exceptions_all_slots", "exceptions_late_fault", "exceptions_late_writeback"};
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
      "exceptions": ;
      "ring": run_shallow_ring();
      "ahb": run_ahb();
      "tap": run_tap();
      "mbist_tap": run_mbist_tap();
      "mbist_ahb": run_mbist_ahb();
      "scatter": run_scatter();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    settle(4000);
    if (events_pending()) fail("registers still due at the end");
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
