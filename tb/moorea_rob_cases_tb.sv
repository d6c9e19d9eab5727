// Directed exception-record cases of moorea_rob: records kept against younger ones, and a fault sweep
module moorea_rob_cases_tb;
  import rob_pkg::*;

  // Clocks and resets
  real clk_period = 1.0667;
  real hclk_period = 2.5;
  real tck_period = 20.0;
  real drive_delay = 0.2;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic trst_n = 1'b1;

  always #(clk_period / 2.0) clk = ~clk;
  always #(hclk_period / 2.0) hclk = ~hclk;
  always #(tck_period / 2.0) tck = ~tck;

  // Core ports
  logic dispatch_ready;
  logic [GROUP_BITS-1:0] dispatch_group;
  logic dispatch_valid = 1'b0;
  logic [CLUSTERS-1:0] dispatch_mask = '0;
  logic [PC_BITS-1:0] dispatch_pc = '0;
  logic [CLUSTERS-1:0] uop_write_valid = '0;
  logic [CLUSTERS-1:0] uop_write_ready;
  logic [GROUP_BITS-1:0] uop_write_group [CLUSTERS];
  logic [SLOTS-1:0] uop_write_slots [CLUSTERS];
  logic [UOP_BITS-1:0] uop_word [CLUSTERS][SLOTS];
  logic [WRITEBACK_BITS-1:0] writeback_word [CLUSTERS][WRITEBACK_PORTS];
  logic [SLOTS-1:0] free_lanes [CLUSTERS];
  logic [PREG_BITS-1:0] free_preg [CLUSTERS][SLOTS];
  logic freelist_retire_valid;
  logic [GROUP_BITS-1:0] freelist_retire_group;
  logic flush_valid;
  logic [GROUP_BITS-1:0] flush_group;
  logic [PC_BITS-1:0] flush_pc;
  logic [1:0] flush_cluster;
  logic flush_slot;
  logic [CAUSE_BITS-1:0] flush_cause;
  logic [ADDRESS_BITS-1:0] flush_address;

  // AHB, TAP and scan, idle
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic tdo;
  logic [SCAN_CHAINS-1:0] scan_out;

  initial begin
    for (int c = 0; c < CLUSTERS; c++) begin
      uop_write_group[c] = '0;
      uop_write_slots[c] = '0;
      for (int s = 0; s < SLOTS; s++) uop_word[c][s] = '0;
      for (int p = 0; p < WRITEBACK_PORTS; p++) writeback_word[c][p] = '0;
    end
  end

  moorea_rob dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn), .tck(tck), .trst_n(trst_n),
    .dispatch_ready(dispatch_ready), .dispatch_group(dispatch_group), .dispatch_valid(dispatch_valid),
    .dispatch_mask(dispatch_mask), .dispatch_pc(dispatch_pc),
    .dispatch_c0_valid(uop_write_valid[0]), .dispatch_c0_ready(uop_write_ready[0]),
    .dispatch_c0_group(uop_write_group[0]), .dispatch_c0_uop_valid(uop_write_slots[0]),
    .dispatch_c0_uop0(uop_word[0][0]), .dispatch_c0_uop1(uop_word[0][1]),
    .dispatch_c1_valid(uop_write_valid[1]), .dispatch_c1_ready(uop_write_ready[1]),
    .dispatch_c1_group(uop_write_group[1]), .dispatch_c1_uop_valid(uop_write_slots[1]),
    .dispatch_c1_uop0(uop_word[1][0]), .dispatch_c1_uop1(uop_word[1][1]),
    .dispatch_c2_valid(uop_write_valid[2]), .dispatch_c2_ready(uop_write_ready[2]),
    .dispatch_c2_group(uop_write_group[2]), .dispatch_c2_uop_valid(uop_write_slots[2]),
    .dispatch_c2_uop0(uop_word[2][0]), .dispatch_c2_uop1(uop_word[2][1]),
    .dispatch_c3_valid(uop_write_valid[3]), .dispatch_c3_ready(uop_write_ready[3]),
    .dispatch_c3_group(uop_write_group[3]), .dispatch_c3_uop_valid(uop_write_slots[3]),
    .dispatch_c3_uop0(uop_word[3][0]), .dispatch_c3_uop1(uop_word[3][1]),
    .writeback_c0_p0(writeback_word[0][0]), .writeback_c0_p1(writeback_word[0][1]),
    .writeback_c0_p2(writeback_word[0][2]), .writeback_c0_p3(writeback_word[0][3]),
    .writeback_c1_p0(writeback_word[1][0]), .writeback_c1_p1(writeback_word[1][1]),
    .writeback_c1_p2(writeback_word[1][2]), .writeback_c1_p3(writeback_word[1][3]),
    .writeback_c2_p0(writeback_word[2][0]), .writeback_c2_p1(writeback_word[2][1]),
    .writeback_c2_p2(writeback_word[2][2]), .writeback_c2_p3(writeback_word[2][3]),
    .writeback_c3_p0(writeback_word[3][0]), .writeback_c3_p1(writeback_word[3][1]),
    .writeback_c3_p2(writeback_word[3][2]), .writeback_c3_p3(writeback_word[3][3]),
    .freelist_c0_valid(free_lanes[0]), .freelist_c0_preg0(free_preg[0][0]), .freelist_c0_preg1(free_preg[0][1]),
    .freelist_c1_valid(free_lanes[1]), .freelist_c1_preg0(free_preg[1][0]), .freelist_c1_preg1(free_preg[1][1]),
    .freelist_c2_valid(free_lanes[2]), .freelist_c2_preg0(free_preg[2][0]), .freelist_c2_preg1(free_preg[2][1]),
    .freelist_c3_valid(free_lanes[3]), .freelist_c3_preg0(free_preg[3][0]), .freelist_c3_preg1(free_preg[3][1]),
    .freelist_retire_valid(freelist_retire_valid), .freelist_retire_group(freelist_retire_group),
    .flush_valid(flush_valid), .flush_group(flush_group), .flush_pc(flush_pc), .flush_cluster(flush_cluster),
    .flush_slot(flush_slot), .flush_cause(flush_cause), .flush_address(flush_address),
    .hsel(1'b0), .haddr(12'h000), .htrans(2'b00), .hwrite(1'b0), .hsize(3'd2), .hburst(3'd0), .hprot(4'b0011),
    .hwdata(32'h0), .hready(hreadyout), .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .tms(1'b1), .tdi(1'b0), .tdo(tdo),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // Reporting
  int errors = 0;
  int cycle = 0;
  bit checking = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // Expected retires and flushes in order, and the registers due on each free-list lane
  typedef struct {
    bit flush;
    int group;
    int cluster;
    int slot;
    logic [CAUSE_BITS-1:0] cause;
    logic [ADDRESS_BITS-1:0] address;
    logic [PC_BITS-1:0] pc;
  } event_t;

  event_t expected [$];
  logic [PREG_BITS-1:0] frees_due [CLUSTERS][SLOTS][$];
  int next_draw = 0;
  logic [PC_BITS-1:0] pc_of [DEPTH];
  int flushes_seen = 0;
  int retires_seen = 0;

  function automatic string describe(input event_t e);
    if (!e.flush) return $sformatf("retire of group %0d", e.group);
    return $sformatf("flush of group %0d pc %h record cluster %0d slot %0d cause %h address %h",
                     e.group, e.pc, e.cluster, e.slot, e.cause, e.address);
  endfunction

  function automatic void match_event(input event_t seen);
    if (expected.size() == 0) fail($sformatf("%s, none expected", describe(seen)));
    else if (expected[0] != seen) fail($sformatf("%s, expected %s", describe(seen), describe(expected.pop_front())));
    else void'(expected.pop_front());
  endfunction

  // Output checks, in the middle of each cycle
  always @(negedge clk) begin
    event_t seen;
    if (checking) begin
      if ($isunknown({freelist_retire_valid, flush_valid, dispatch_ready, uop_write_ready}))
        fail("unknown value on a retire, flush or ready output");

      if (freelist_retire_valid === 1'b1) begin
        seen = '{flush: 1'b0, group: int'(freelist_retire_group), cluster: 0, slot: 0, cause: '0, address: '0,
                 pc: '0};
        retires_seen++;
        match_event(seen);
      end

      if (flush_valid === 1'b1) begin
        seen = '{flush: 1'b1, group: int'(flush_group), cluster: int'(flush_cluster), slot: int'(flush_slot),
                 cause: flush_cause, address: flush_address, pc: flush_pc};
        flushes_seen++;
        if (dispatch_ready !== 1'b0) fail("dispatch_ready high in the cycle of flush_valid");
        match_event(seen);
        next_draw = int'(flush_group);
      end

      for (int c = 0; c < CLUSTERS; c++)
        for (int s = 0; s < SLOTS; s++)
          if (free_lanes[c][s] === 1'b1) begin
            if (frees_due[c][s].size() == 0)
              fail($sformatf("cluster %0d slot %0d freed register %0d, none due", c, s, free_preg[c][s]));
            else if (frees_due[c][s][0] !== free_preg[c][s])
              fail($sformatf("cluster %0d slot %0d freed register %0d, expected %0d", c, s, free_preg[c][s],
                             frees_due[c][s].pop_front()));
            else void'(frees_due[c][s].pop_front());
          end

      if ((uop_write_valid & ~uop_write_ready) != '0)
        fail($sformatf("micro-op write ready %b with writes %b", uop_write_ready, uop_write_valid));
    end
  end

  always @(posedge clk) cycle++;

  // Stimulus steps
  // tick ends the cycle: it takes a draw if one was offered, then clears the one-cycle inputs.
  int drawn = -1;

  task automatic tick();
    @(negedge clk);
    drawn = -1;
    if (dispatch_valid && dispatch_ready === 1'b1) begin
      drawn = int'(dispatch_group);
      if (drawn != next_draw) fail($sformatf("drew group %0d, expected %0d", drawn, next_draw));
      pc_of[drawn] = dispatch_pc;
      next_draw = (drawn + 1) % DEPTH;
    end
    @(posedge clk);
    #(drive_delay);
    dispatch_valid = 1'b0;
    uop_write_valid = '0;
    for (int c = 0; c < CLUSTERS; c++)
      for (int p = 0; p < WRITEBACK_PORTS; p++) writeback_word[c][p] = '0;
  endtask

  task automatic offer_draw(input logic [CLUSTERS-1:0] mask);
    dispatch_valid = 1'b1;
    dispatch_mask = mask;
    dispatch_pc = {8'hC0, 24'(cycle), 9'h0, 7'(next_draw)};
  endtask

  // Draws a group as soon as dispatch_ready allows
  task automatic draw(input logic [CLUSTERS-1:0] mask, output int group);
    int waited = 0;
    do begin
      offer_draw(mask);
      tick();
      waited++;
    end while (drawn < 0 && waited < 200);
    if (drawn < 0) fail("dispatch_ready stayed low for 200 cycles");
    group = drawn;
  endtask

  // Micro-op write of both slots; the outcome says which register each frees
  logic [PREG_BITS-1:0] preg_count = 8'd1;

  task automatic write_uops(input int cluster, input int group, input bit flushed);
    uop_write_valid[cluster] = 1'b1;
    uop_write_group[cluster] = GROUP_BITS'(group);
    uop_write_slots[cluster] = 2'b11;
    for (int s = 0; s < SLOTS; s++) begin
      logic [PREG_BITS-1:0] previous = preg_count;
      logic [PREG_BITS-1:0] renamed = preg_count + 8'd1;
      preg_count += 8'd2;
      uop_word[cluster][s] = {32'(group * 8 + cluster * 2 + s), 10'h2A5, 1'b1, 5'(group + s), renamed, previous};
      frees_due[cluster][s].push_back(flushed ? renamed : previous);
    end
  endtask

  function automatic logic [WRITEBACK_BITS-1:0] completion(input int group, input int slot);
    return {1'b1, GROUP_BITS'(group), 1'(slot), 1'b0, 54'h0};
  endfunction

  function automatic logic [WRITEBACK_BITS-1:0] fault(input int group, input int slot,
                                                      input logic [CAUSE_BITS-1:0] cause,
                                                      input logic [ADDRESS_BITS-1:0] address);
    return {1'b1, GROUP_BITS'(group), 1'(slot), 1'b1, cause, address};
  endfunction

  function automatic logic [ADDRESS_BITS-1:0] fault_address(input int group, input int cluster, input int slot,
                                                            input int tag);
    return {16'h7F00 + 16'(tag), 16'(cycle), 4'(cluster), 4'(slot), 8'(group)};
  endfunction

  function automatic void expect_retire(input int group);
    expected.push_back('{flush: 1'b0, group: group, cluster: 0, slot: 0, cause: '0, address: '0, pc: '0});
  endfunction

  function automatic void expect_flush(input int group, input int cluster, input int slot,
                                       input logic [CAUSE_BITS-1:0] cause, input logic [ADDRESS_BITS-1:0] address);
    expected.push_back('{flush: 1'b1, group: group, cluster: cluster, slot: slot, cause: cause, address: address,
                         pc: pc_of[group]});
  endfunction

  // Waits for every expected event and then for dispatch_ready; a core reset clears what went wrong
  int errors_settled = 0;

  task automatic settle(input string name, input int limit);
    int waited = 0;
    bit lost = 1'b0;
    while (expected.size() != 0 && waited < limit) begin
      tick();
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%s: %s not seen in %0d cycles", name, describe(expected[0]), limit));
      lost = 1'b1;
    end
    waited = 0;
    while (dispatch_ready !== 1'b1 && waited < 100) begin
      tick();
      waited++;
    end
    if (dispatch_ready !== 1'b1) begin
      fail($sformatf("%s: dispatch_ready low 100 cycles after the last event", name));
      lost = 1'b1;
    end
    repeat (8) tick();
    for (int c = 0; c < CLUSTERS; c++)
      for (int s = 0; s < SLOTS; s++)
        if (frees_due[c][s].size() != 0) begin
          fail($sformatf("%s: cluster %0d slot %0d still owes register %0d", name, c, s, frees_due[c][s][0]));
          lost = 1'b1;
        end
    if (errors >= 30) finish("stopped at 30 errors");
    if (lost || errors != errors_settled) core_reset();
    errors_settled = errors;
  endtask

  // Resets
  task automatic core_reset();
    checking = 1'b0;
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    expected.delete();
    for (int c = 0; c < CLUSTERS; c++)
      for (int s = 0; s < SLOTS; s++) frees_due[c][s].delete();
    next_draw = 0;

    // First cycle out of reset: the third after rst_n rises
    repeat (3) @(posedge clk);
    #(drive_delay);
    checking = 1'b1;
  endtask

  task automatic start_up();
    #(0.3);
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    repeat (12) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    trst_n = 1'b1;
    @(posedge hclk);
    #(0.2);
    hresetn = 1'b1;
    repeat (3) @(posedge clk);
    #(drive_delay);
    checking = 1'b1;
  endtask

  // Two records in one cluster, the older one kept
  // Groups f, o and y go to one cluster alone. In cycle 0 o faults on slot 1, and y faults on slot 0 either in
  // the same cycle or, with later set, once on every port over cycles 1 to 4 while o's record is still held.
  // f completes only in cycle 12, so that neither o nor y is the oldest when the records meet; with oldest set
  // f completes early and o's record waits as the standby. Only o's record may be reported.
  task automatic older_record_kept(input int cluster, input bit later, input bit oldest);
    string name = $sformatf("cluster %0d, y %0s, o %0s", cluster, later ? "later" : "in the same cycle",
                            oldest ? "oldest" : "not oldest");
    logic [CLUSTERS-1:0] mask = CLUSTERS'(1 << cluster);
    logic [CAUSE_BITS-1:0] cause = CAUSE_BITS'(6'h28 + cluster);
    logic [ADDRESS_BITS-1:0] older_address;
    int older_port = (cluster + (oldest ? 0 : 1)) % WRITEBACK_PORTS;
    int younger_port = (cluster + (oldest ? 1 : 3)) % WRITEBACK_PORTS;
    int first = -1;
    int older = -1;
    int younger = -1;

    draw(mask, first);
    for (int t = -11; t <= 12; t++) begin
      if (t == -11) begin
        offer_draw(mask);
        write_uops(cluster, first, 1'b0);
      end
      if (t == -10) begin
        offer_draw(mask);
        write_uops(cluster, older, 1'b1);
      end
      if (t == -9) write_uops(cluster, younger, 1'b1);
      if (t == -6) begin
        writeback_word[cluster][cluster % WRITEBACK_PORTS] = completion(older, 0);
        writeback_word[cluster][(cluster + 2) % WRITEBACK_PORTS] = completion(younger, 1);
        writeback_word[cluster][(cluster + 3) % WRITEBACK_PORTS] = completion(first, 1);
        if (oldest) writeback_word[cluster][(cluster + 1) % WRITEBACK_PORTS] = completion(first, 0);
        expect_retire(first);
      end
      if (t == 0) begin
        older_address = fault_address(older, cluster, 1, 1);
        writeback_word[cluster][older_port] = fault(older, 1, cause, older_address);
        expect_flush(older, cluster, 1, cause, older_address);
        if (!later)
          writeback_word[cluster][younger_port] = fault(younger, 0, cause ^ 6'h10,
                                                        fault_address(younger, cluster, 0, 2));
      end
      if (later && t >= 1 && t <= WRITEBACK_PORTS)
        writeback_word[cluster][(cluster + t - 1) % WRITEBACK_PORTS] = fault(younger, 0, cause ^ 6'h10 ^ 6'(t),
                                                                             fault_address(younger, cluster, 0, 2 + t));
      if (t == 12 && !oldest) writeback_word[cluster][cluster % WRITEBACK_PORTS] = completion(first, 0);
      tick();
      if (t == -11) older = drawn;
      if (t == -10) younger = drawn;
      if ((t == -11 || t == -10) && drawn < 0) fail($sformatf("%s: draw in cycle %0d not taken", name, t));
    end
    settle(name, 120);
  endtask

  task automatic run_records();
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      for (int variant = 0; variant < 4; variant++) older_record_kept(cluster, variant[0], variant[1]);
  endtask

  // A group in every cluster that retires
  task automatic clean_group();
    int group;
    draw(4'b1111, group);
    for (int c = 0; c < CLUSTERS; c++) write_uops(c, group, 1'b0);
    tick();
    for (int c = 0; c < CLUSTERS; c++)
      for (int s = 0; s < SLOTS; s++) writeback_word[c][(s * 2 + c) % WRITEBACK_PORTS] = completion(group, s);
    expect_retire(group);
    tick();
  endtask

  // A fault alone in each cluster at every group number
  // Each flush restarts drawing at its group, so four faulting groups share one number, and a clean group
  // then moves on to the next. The other clusters of the mask complete normally.
  task automatic run_fault_sweep();
    for (int position = 0; position < DEPTH; position++) begin
      for (int faulting = 0; faulting < CLUSTERS; faulting++) begin
        logic [CLUSTERS-1:0] mask = CLUSTERS'(1 << faulting) | CLUSTERS'(position * 5 + faulting);
        int slot = (position + faulting) & 1;
        logic [CAUSE_BITS-1:0] cause = CAUSE_BITS'(position + faulting * 16);
        logic [ADDRESS_BITS-1:0] address;
        int group;

        // After a core reset the ring starts again at group 0
        while (next_draw != position) clean_group();
        draw(mask, group);
        if (group != position) fail($sformatf("sweep drew group %0d at position %0d", group, position));
        for (int c = 0; c < CLUSTERS; c++) if (mask[c]) write_uops(c, group, 1'b1);
        tick();
        address = fault_address(group, faulting, slot, 0);
        for (int c = 0; c < CLUSTERS; c++)
          for (int s = 0; s < SLOTS; s++)
            if (mask[c])
              writeback_word[c][(s * 2 + c + position) % WRITEBACK_PORTS] =
                  (c == faulting && s == slot) ? fault(group, s, cause, address) : completion(group, s);
        expect_flush(group, faulting, slot, cause, address);
        tick();
        settle($sformatf("fault at group %0d cluster %0d slot %0d", group, faulting, slot), 80);
      end

      clean_group();
    end
    settle("sweep end", 80);
  endtask

  // Main sequence
  string test = "records";

  task automatic finish(input string summary);
    $display("%s: %s, %0d retires and %0d flushes in %0d cycles", test, summary, retires_seen, flushes_seen, cycle);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    void'($value$plusargs("test=%s", test));
    drive_delay = clk_period * 0.2;
    start_up();
    case (test)
      "records": run_records();
      "fault_sweep": run_fault_sweep();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish("done");
  end

  // Watchdog
  initial begin
    #(0.5);
    #(clk_period * 40000.0);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $error("watchdog");
    $finish;
  end

endmodule
