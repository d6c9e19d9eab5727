// Partition testbench of rob_bank, with the partition placed at dut.u_bank0 as in the top
module rob_bank_harness
  import rob_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      dispatch_valid,
  output logic                      dispatch_ready,
  input  logic [GROUP_BITS-1:0]     dispatch_group,
  input  logic [SLOTS-1:0]          dispatch_uop_valid,
  input  logic [UOP_BITS-1:0]       dispatch_uop0,
  input  logic [UOP_BITS-1:0]       dispatch_uop1,
  input  logic [WRITEBACK_BITS-1:0] writeback_p0,
  input  logic [WRITEBACK_BITS-1:0] writeback_p1,
  input  logic [WRITEBACK_BITS-1:0] writeback_p2,
  input  logic [WRITEBACK_BITS-1:0] writeback_p3,
  output logic [SLOTS-1:0]          freelist_valid,
  output logic [PREG_BITS-1:0]      freelist_preg0,
  output logic [PREG_BITS-1:0]      freelist_preg1,
  input  logic                      retire_valid,
  input  logic [GROUP_BITS-1:0]     retire_group,
  output logic [GROUP_BITS-1:0]     window_base,
  output logic [WINDOW-1:0]         window_complete,
  output logic [WINDOW-1:0]         window_exception,
  input  logic                      flush_active,
  input  logic                      walk_valid,
  input  logic [GROUP_BITS-1:0]     walk_group,
  input  logic                      walk_member,
  output logic                      walk_hold,
  output logic                      walk_busy,
  output logic                      exception_valid,
  output logic [GROUP_BITS-1:0]     exception_group,
  output logic                      exception_slot,
  output logic [CAUSE_BITS-1:0]     exception_cause,
  output logic [ADDRESS_BITS-1:0]   exception_address,
  output logic [RECORD_ID_BITS-1:0] exception_id,
  input  logic                      exception_ack_valid,
  input  logic [GROUP_BITS-1:0]     exception_ack_group,
  input  logic                      exception_ack_slot,
  input  logic [RECORD_ID_BITS-1:0] exception_ack_id,
  input  logic                      mbist_start,
  output logic                      mbist_done,
  output logic [1:0]                mbist_fail,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  rob_bank u_bank0 (.*);

endmodule

// Self-checking bench of the partition's own ports
//
// The bench plays the top and one cluster: it draws groups, writes their
// micro-ops, sends writebacks on random ports, acknowledges the exception
// offers, retires and flushes by the window as the top does, and walks the
// flushed groups. A model of the group flags, built only from the inputs,
// predicts all sixteen window bits of every cycle, the free list and the
// records offered, and the MBIST and walk status outputs are checked against
// their rules. Directed races of exception writebacks check which record is
// held, and that the record identifier cannot come round while an acknowledge
// of an earlier record can still act.
module rob_bank_tb;
  import rob_pkg::*;

  localparam int MBIST_CYCLES_MIN = 6 * 128;
  localparam int MBIST_CYCLES_MAX = 6 * 128 + 32;
  localparam int WALK_TRUST_CYCLES = 4;
  localparam int RECORDS_KEPT = 4;
  localparam int RACE_GROUPS = 5;
  localparam int ACK_REACH = 4;

  // Clock and ports
  logic clk = 1'b0;
  real clk_period = 1.0667;
  real drive_delay;

  logic core_reset = 1'b1;
  logic dispatch_valid = 1'b0;
  logic dispatch_ready;
  logic [GROUP_BITS-1:0] dispatch_group = '0;
  logic [SLOTS-1:0] dispatch_uop_valid = '0;
  logic [UOP_BITS-1:0] dispatch_uop0 = '0;
  logic [UOP_BITS-1:0] dispatch_uop1 = '0;
  logic [WRITEBACK_BITS-1:0] writeback [WRITEBACK_PORTS];
  logic [SLOTS-1:0] freelist_valid;
  logic [PREG_BITS-1:0] freelist_preg0;
  logic [PREG_BITS-1:0] freelist_preg1;
  logic retire_valid = 1'b0;
  logic [GROUP_BITS-1:0] retire_group = '0;
  logic [GROUP_BITS-1:0] window_base;
  logic [WINDOW-1:0] window_complete;
  logic [WINDOW-1:0] window_exception;
  logic flush_active = 1'b0;
  logic walk_valid = 1'b0;
  logic [GROUP_BITS-1:0] walk_group = '0;
  logic walk_member = 1'b0;
  logic walk_hold;
  logic walk_busy;
  logic exception_valid;
  logic [GROUP_BITS-1:0] exception_group;
  logic exception_slot;
  logic [CAUSE_BITS-1:0] exception_cause;
  logic [ADDRESS_BITS-1:0] exception_address;
  logic [RECORD_ID_BITS-1:0] exception_id;
  logic exception_ack_valid = 1'b0;
  logic [GROUP_BITS-1:0] exception_ack_group = '0;
  logic exception_ack_slot = 1'b0;
  logic [RECORD_ID_BITS-1:0] exception_ack_id = '0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic [1:0] mbist_fail;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  initial for (int p = 0; p < WRITEBACK_PORTS; p++) writeback[p] = '0;

  rob_bank_harness dut (
    .clk(clk),
    .core_reset(core_reset),
    .dispatch_valid(dispatch_valid),
    .dispatch_ready(dispatch_ready),
    .dispatch_group(dispatch_group),
    .dispatch_uop_valid(dispatch_uop_valid),
    .dispatch_uop0(dispatch_uop0),
    .dispatch_uop1(dispatch_uop1),
    .writeback_p0(writeback[0]),
    .writeback_p1(writeback[1]),
    .writeback_p2(writeback[2]),
    .writeback_p3(writeback[3]),
    .freelist_valid(freelist_valid),
    .freelist_preg0(freelist_preg0),
    .freelist_preg1(freelist_preg1),
    .retire_valid(retire_valid),
    .retire_group(retire_group),
    .window_base(window_base),
    .window_complete(window_complete),
    .window_exception(window_exception),
    .flush_active(flush_active),
    .walk_valid(walk_valid),
    .walk_group(walk_group),
    .walk_member(walk_member),
    .walk_hold(walk_hold),
    .walk_busy(walk_busy),
    .exception_valid(exception_valid),
    .exception_group(exception_group),
    .exception_slot(exception_slot),
    .exception_cause(exception_cause),
    .exception_address(exception_address),
    .exception_id(exception_id),
    .exception_ack_valid(exception_ack_valid),
    .exception_ack_group(exception_ack_group),
    .exception_ack_slot(exception_ack_slot),
    .exception_ack_id(exception_ack_id),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(clk_period / 2.0) clk = ~clk;

  // Error reporting
  int errors = 0;
  int cycle = 0;
  string test_name = "window";

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic int wrap(input int group);
    return ((group % DEPTH) + DEPTH) % DEPTH;
  endfunction

  // Inputs of one cycle, as the partition samples them at the next edge
  typedef struct {
    bit core_reset;
    bit write;
    int write_group;
    logic [SLOTS-1:0] write_slots;
    logic [SLOTS-1:0][UOP_BITS-1:0] write_uop;
    logic [WRITEBACK_PORTS-1:0][WRITEBACK_BITS-1:0] writeback_word;
    bit flush_active;
    bit retire_valid;
    int retire_group;
    bit walk_valid;
    int walk_group;
    bit walk_member;
    bit ack_valid;
    int ack_group;
    bit ack_slot;
    int ack_id;
    bit ack_matched;
    bit mbist_start;
  } port_inputs_t;

  port_inputs_t inputs_now;
  port_inputs_t inputs_previous;
  port_inputs_t inputs_older;

  // Flag model after the last edge
  logic [SLOTS-1:0] model_written [DEPTH];
  logic [SLOTS-1:0] model_complete [DEPTH];
  logic [SLOTS-1:0] model_exception [DEPTH];
  bit model_recorded [DEPTH];
  bit model_walking [DEPTH];
  int model_pointer = 0;
  logic [CAUSE_BITS+ADDRESS_BITS-1:0] model_record [DEPTH][SLOTS][RECORDS_KEPT];
  int model_record_count [DEPTH][SLOTS];
  logic [SLOTS-1:0][UOP_BITS-1:0] model_uop [DEPTH];
  logic [SLOTS-1:0] model_uop_slots [DEPTH];
  int trace_from = 0;
  int trace_cycles = 0;
  int reset_seen = -100;

  // Expected free-list output
  typedef struct {
    int due;
    int group;
    logic [SLOTS-1:0][UOP_BITS-1:0] uop;
    bit lanes_known;
    logic [SLOTS-1:0] lanes;
  } retire_free_t;

  retire_free_t retire_frees [$];
  int walk_frees [$];
  logic [PREG_BITS-1:0] last_freed [SLOTS];

  // Walk status
  int last_step_cycle = -100;
  bit walk_settled = 1'b1;

  // MBIST status
  bit mbist_running = 1'b0;
  bit mbist_finished = 1'b0;
  int mbist_start_cycle = 0;
  int mbist_done_cycle = 0;
  int mbist_runs = 0;

  // Offers of the last cycles. An acknowledge acts at most five edges after
  // the last offer of its record, so it meets the records offered up to four
  // cycles later.
  bit offer_seen [ACK_REACH + 1];
  int offer_load [ACK_REACH + 1];
  logic [RECORD_ID_BITS-1:0] offer_id [ACK_REACH + 1];
  typedef logic [GROUP_BITS+1+CAUSE_BITS+ADDRESS_BITS-1:0] record_t;
  record_t offer_record [ACK_REACH + 1];
  int offer_loads = 0;

  // Counts for the summary
  int window_checks = 0;
  int exception_bits_seen = 0;
  int far_exception_bits = 0;
  int records_acknowledged = 0;
  bit base_seen [DEPTH];

  function automatic bit expected_complete(input int group);
    bit arrived;
    bit done;
    bit faulted;
    arrived = model_written[group] != '0;
    done = ((model_written[group] & ~model_complete[group]) == '0);
    faulted = model_exception[group] != '0;
    return arrived && done && (!faulted || model_recorded[group]);
  endfunction

  function automatic bit expected_exception(input int group);
    return (model_exception[group] != '0) && model_recorded[group];
  endfunction

  function automatic void clear_model_group(input int group);
    model_written[group] = '0;
    model_complete[group] = '0;
    model_exception[group] = '0;
    model_recorded[group] = 1'b0;
    model_walking[group] = 1'b0;
    for (int s = 0; s < SLOTS; s++) model_record_count[group][s] = 0;
  endfunction

  function automatic void clear_model();
    for (int g = 0; g < DEPTH; g++) clear_model_group(g);
    model_pointer = 0;
  endfunction

  // Flags after an edge, from the inputs sampled one edge before it. A clear
  // and a write on one edge leave the slot written, a clear and a writeback
  // leave it clear, and a writeback acts only on a slot written before the edge.
  function automatic void update_flags(input port_inputs_t events);
    bit clear [DEPTH];
    logic [SLOTS-1:0] complete_set [DEPTH];
    logic [SLOTS-1:0] exception_set [DEPTH];
    logic [SLOTS-1:0] written_before [DEPTH];
    logic [SLOTS-1:0] exception_before [DEPTH];

    for (int g = 0; g < DEPTH; g++) begin
      clear[g] = 1'b0;
      complete_set[g] = '0;
      exception_set[g] = '0;
      written_before[g] = model_written[g];
      exception_before[g] = model_exception[g];
    end
    if (events.retire_valid) clear[events.retire_group] = 1'b1;

    // Writebacks
    for (int p = 0; p < WRITEBACK_PORTS; p++) begin
      logic [WRITEBACK_BITS-1:0] word;
      int group;
      int slot;
      word = events.writeback_word[p];
      group = int'(word[WB_GROUP_LSB +: GROUP_BITS]);
      slot = int'(word[WB_SLOT]);
      if (word[WB_VALID] && written_before[group][slot] && !clear[group] && !events.flush_active) begin
        complete_set[group][slot] = 1'b1;
        if (word[WB_EXCEPTION]) begin
          exception_set[group][slot] = 1'b1;
          if (model_record_count[group][slot] < RECORDS_KEPT) begin
            model_record[group][slot][model_record_count[group][slot]] =
              word[WB_ADDRESS_LSB +: CAUSE_BITS + ADDRESS_BITS];
            model_record_count[group][slot]++;
          end
        end
      end
    end

    for (int g = 0; g < DEPTH; g++) begin
      if (clear[g]) begin
        model_complete[g] = '0;
        model_exception[g] = '0;
        model_recorded[g] = 1'b0;
        for (int s = 0; s < SLOTS; s++) model_record_count[g][s] = 0;
        model_written[g] = '0;
      end else begin
        model_complete[g] = model_complete[g] | complete_set[g];
        model_exception[g] = model_exception[g] | exception_set[g];
        if (exception_set[g][0] && !exception_before[g][0]) model_recorded[g] = 1'b0;
        else if (events.ack_matched && events.ack_group == g && (!events.ack_slot || !exception_before[g][0]))
          model_recorded[g] = 1'b1;
      end
    end

    // Micro-op writes
    if (events.write) model_written[events.write_group] = model_written[events.write_group] | events.write_slots;
  endfunction

  // Inputs as the partition will sample them
  function automatic port_inputs_t sample_inputs();
    port_inputs_t now;
    now.core_reset = core_reset;
    now.write = dispatch_valid && dispatch_ready;
    now.write_group = int'(dispatch_group);
    now.write_slots = dispatch_uop_valid;
    now.write_uop[0] = dispatch_uop0;
    now.write_uop[1] = dispatch_uop1;
    for (int p = 0; p < WRITEBACK_PORTS; p++) now.writeback_word[p] = writeback[p];
    now.flush_active = flush_active;
    now.retire_valid = retire_valid;
    now.retire_group = int'(retire_group);
    now.walk_valid = walk_valid;
    now.walk_group = int'(walk_group);
    now.walk_member = walk_member;
    now.ack_valid = exception_ack_valid;
    now.ack_group = int'(exception_ack_group);
    now.ack_slot = exception_ack_slot;
    now.ack_id = int'(exception_ack_id);
    now.ack_matched = 1'b0;
    now.mbist_start = mbist_start;
    return now;
  endfunction

  // Window
  // Bits of a group whose walk step was sent may show the flags before the
  // clear or after it, until the walk is known to be done.
  task automatic check_window();
    if (int'(window_base) != model_pointer)
      fail($sformatf("window_base %0d, expected the pointer copy %0d", window_base, model_pointer));
    for (int j = 0; j < WINDOW; j++) begin
      int group;
      bit complete_bit;
      bit exception_bit;
      group = wrap(model_pointer + j);
      complete_bit = expected_complete(group);
      exception_bit = expected_exception(group);
      if (model_walking[group]) begin
        if (window_complete[j] && !complete_bit)
          fail($sformatf("window_complete[%0d] of walked group %0d is 1", j, group));
        if (window_exception[j] && !exception_bit)
          fail($sformatf("window_exception[%0d] of walked group %0d is 1", j, group));
      end else begin
        if (window_complete[j] !== complete_bit)
          fail($sformatf("window_complete[%0d] (group %0d) is %b, expected %b", j, group, window_complete[j],
                         complete_bit));
        if (window_exception[j] !== exception_bit)
          fail($sformatf("window_exception[%0d] (group %0d) is %b, expected %b", j, group, window_exception[j],
                         exception_bit));
      end
      if (exception_bit && window_exception[j]) begin
        exception_bits_seen++;
        if (j >= 8) far_exception_bits++;
      end
    end
    window_checks++;
    base_seen[model_pointer] = 1'b1;
  endtask

  // Offered record
  task automatic check_offer();
    int group;
    int slot;
    bit found;
    if (!exception_valid) return;
    group = int'(exception_group);
    slot = int'(exception_slot);
    if (model_walking[group]) return;
    if (!model_exception[group][slot]) begin
      fail($sformatf("record offered for group %0d slot %0d, which has no exception", group, slot));
      return;
    end
    found = 1'b0;
    for (int r = 0; r < model_record_count[group][slot]; r++)
      if (model_record[group][slot][r] == {exception_cause, exception_address}) found = 1'b1;
    if (!found && model_record_count[group][slot] < RECORDS_KEPT)
      fail($sformatf("record of group %0d slot %0d offers cause %0h address %0h, which no writeback carried",
                     group, slot, exception_cause, exception_address));
  endtask

  // Record identifier
  // Every new record counts as a load. Its identifier must differ from those
  // of the other records offered in the previous ACK_REACH cycles.
  function automatic record_t offered_record();
    return {exception_group, exception_slot, exception_cause, exception_address};
  endfunction

  task automatic check_identifier();
    record_t record = offered_record();
    for (int d = ACK_REACH; d > 0; d--) begin
      offer_seen[d] = offer_seen[d - 1];
      offer_load[d] = offer_load[d - 1];
      offer_id[d] = offer_id[d - 1];
      offer_record[d] = offer_record[d - 1];
    end
    offer_seen[0] = exception_valid === 1'b1;
    if (!offer_seen[0]) return;
    if (!offer_seen[1] || offer_record[1] !== record || offer_id[1] !== exception_id) offer_loads++;
    offer_load[0] = offer_loads;
    offer_id[0] = exception_id;
    offer_record[0] = record;
    for (int d = 1; d <= ACK_REACH; d++)
      if (offer_seen[d] && offer_load[d] != offer_loads && offer_id[d] === exception_id)
        fail($sformatf("record identifier %0d came round within %0d cycles, group %0d slot %0d", exception_id, d,
                       exception_group, exception_slot));
  endtask

  // Free list
  task automatic check_free_list();
    logic [PREG_BITS-1:0] preg [SLOTS];
    logic [SLOTS-1:0] expected_lanes;
    logic [PREG_BITS-1:0] expected_preg [SLOTS];
    bit expected;

    preg[0] = freelist_preg0;
    preg[1] = freelist_preg1;
    expected = 1'b0;
    expected_lanes = '0;

    if (retire_frees.size() > 0 && retire_frees[0].due == cycle) begin
      retire_free_t entry;
      entry = retire_frees.pop_front();
      expected = 1'b1;
      expected_lanes = entry.lanes;
      for (int s = 0; s < SLOTS; s++) expected_preg[s] = entry.uop[s][UOP_OLD_PREG_LSB +: PREG_BITS];
    end else if (freelist_valid != '0) begin
      // A walk frees the new registers of its groups in step order
      while (walk_frees.size() > 0 && !expected) begin
        int group;
        group = walk_frees[0];
        if (model_uop_slots[group] == '0) begin
          fail($sformatf("walk freed registers before the write of group %0d arrived", group));
          void'(walk_frees.pop_front());
        end else begin
          for (int s = 0; s < SLOTS; s++) begin
            expected_lanes[s] = model_uop_slots[group][s] && model_uop[group][s][UOP_DEST_VALID];
            expected_preg[s] = model_uop[group][s][UOP_NEW_PREG_LSB +: PREG_BITS];
          end
          void'(walk_frees.pop_front());
          expected = expected_lanes != '0;
        end
      end
    end

    if (freelist_valid !== expected_lanes)
      fail($sformatf("freelist_valid %b, expected %b", freelist_valid, expected_lanes));
    for (int s = 0; s < SLOTS; s++) begin
      if (freelist_valid[s] === 1'b1 && expected_lanes[s]) begin
        if (preg[s] !== expected_preg[s])
          fail($sformatf("freelist_preg%0d %0d, expected %0d", s, preg[s], expected_preg[s]));
      end else if (freelist_valid[s] === 1'b0 && preg[s] !== last_freed[s]) begin
        fail($sformatf("freelist_preg%0d moved to %0d with its lane idle", s, preg[s]));
      end
      if (freelist_valid[s] === 1'b1) last_freed[s] = preg[s];
    end
  endtask

  // Walk status
  // The walk is trusted to be done once walk_busy is low from the fourth
  // cycle after the last step, so busy may not rise again before a new step.
  task automatic check_walk();
    if (inputs_now.walk_valid) begin
      last_step_cycle = cycle;
      walk_settled = 1'b0;
    end
    if (walk_settled) begin
      if (walk_busy !== 1'b0) fail("walk_busy rose again after the walk was done, with no new step");
      if (walk_hold !== 1'b0) fail("walk_hold high with no step queued");
      return;
    end
    if (cycle >= last_step_cycle + WALK_TRUST_CYCLES && walk_busy === 1'b0) begin
      walk_settled = 1'b1;
      while (walk_frees.size() > 0) begin
        int group;
        group = walk_frees.pop_front();
        for (int s = 0; s < SLOTS; s++)
          if (model_uop_slots[group][s] && model_uop[group][s][UOP_DEST_VALID])
            fail($sformatf("walk of group %0d ended without freeing slot %0d", group, s));
      end
      for (int g = 0; g < DEPTH; g++) begin
        if (model_walking[g]) begin
          clear_model_group(g);
          model_uop_slots[g] = '0;
        end
      end
    end
  endtask

  // MBIST
  task automatic check_mbist();
    if (inputs_previous.mbist_start) begin
      mbist_running = 1'b1;
      mbist_finished = 1'b0;
      mbist_start_cycle = cycle - 1;
      mbist_runs++;
    end
    if (mbist_running) begin
      int elapsed;
      elapsed = cycle - mbist_start_cycle;
      if (elapsed >= 3 && mbist_done === 1'b1) begin
        mbist_running = 1'b0;
        mbist_finished = 1'b1;
        mbist_done_cycle = cycle;
        $display("MBIST run %0d: mbist_done rose %0d cycles after mbist_start, mbist_fail %b", mbist_runs, elapsed,
                 mbist_fail);
        if (elapsed < MBIST_CYCLES_MIN)
          fail($sformatf("mbist_done rose %0d cycles after mbist_start, before March C- can end", elapsed));
        if (elapsed > MBIST_CYCLES_MAX)
          fail($sformatf("mbist_done rose %0d cycles after mbist_start", elapsed));
      end else if (elapsed >= 3 && mbist_done !== 1'b0) begin
        fail("mbist_done unknown during the run");
      end else if (elapsed > MBIST_CYCLES_MAX) begin
        fail("mbist_done did not rise");
        mbist_running = 1'b0;
      end
      if (elapsed >= 2 && dispatch_ready !== 1'b0) fail("dispatch_ready high during an MBIST run");
    end else if (mbist_finished) begin
      if (mbist_done !== 1'b1) fail("mbist_done fell before the next start");
      if (mbist_fail !== 2'b00) fail($sformatf("mbist_fail %b after a run on fault-free SRAMs", mbist_fail));
    end
  endtask

  // Monitor, half a cycle after the inputs were driven
  always @(negedge clk) begin
    bit in_reset;
    inputs_now = sample_inputs();
    if (inputs_now.core_reset) reset_seen = cycle;
    in_reset = cycle <= reset_seen + 3;

    if (in_reset) begin
      clear_model();
      retire_frees.delete();
      walk_frees.delete();
      for (int s = 0; s < SLOTS; s++) last_freed[s] = '0;
      walk_settled = 1'b1;
      mbist_running = 1'b0;
      mbist_finished = 1'b0;
      for (int d = 0; d <= ACK_REACH; d++) offer_seen[d] = 1'b0;
    end else begin
      // Outputs of this cycle against the model after the previous edge
      check_window();
      check_free_list();
      check_mbist();
      if (!mbist_running && !(mbist_finished && cycle <= mbist_done_cycle + 1) && dispatch_ready !== 1'b1)
        fail("dispatch_ready low outside reset and MBIST");

      // Acknowledge of the previous cycle against the record it meets
      if (inputs_previous.ack_valid && exception_valid === 1'b1 && int'(exception_group) == inputs_previous.ack_group
          && int'(exception_slot) == inputs_previous.ack_slot && int'(exception_id) == inputs_previous.ack_id) begin
        inputs_previous.ack_matched = 1'b1;
        records_acknowledged++;
      end

      // Model after this cycle's edge
      if (inputs_previous.retire_valid) model_pointer = wrap(inputs_previous.retire_group + 1);
      update_flags(inputs_older);
      if (inputs_previous.retire_valid) begin
        foreach (retire_frees[i]) begin
          if (!retire_frees[i].lanes_known && retire_frees[i].group == inputs_previous.retire_group) begin
            for (int s = 0; s < SLOTS; s++)
              retire_frees[i].lanes[s] = model_written[retire_frees[i].group][s]
                                         && retire_frees[i].uop[s][UOP_DEST_VALID];
            retire_frees[i].lanes_known = 1'b1;
          end
        end
      end
      check_offer();
      check_identifier();
      check_walk();

      // Effects of this cycle's inputs that the model needs now
      if (inputs_now.retire_valid) begin
        retire_free_t entry;
        entry.due = cycle + 3;
        entry.group = inputs_now.retire_group;
        entry.uop = model_uop[inputs_now.retire_group];
        entry.lanes_known = 1'b0;
        entry.lanes = '0;
        retire_frees.push_back(entry);
        model_uop_slots[inputs_now.retire_group] = '0;
      end
      if (inputs_now.write) begin
        model_uop[inputs_now.write_group] = inputs_now.write_uop;
        model_uop_slots[inputs_now.write_group] = inputs_now.write_slots;
      end
      if (inputs_now.walk_valid && inputs_now.walk_member) begin
        model_walking[inputs_now.walk_group] = 1'b1;
        walk_frees.push_back(inputs_now.walk_group);
      end
    end

    if (cycle >= trace_from && cycle < trace_from + trace_cycles)
      $display("trace %0d: base %0d complete %h exception %h | offer %b %0d.%0d id %0d | ack %b %0d.%0d id %0d | write %b %0d | retire %b %0d | flush %b walk %b %0d.%b hold %b busy %b | free %b",
               cycle, window_base, window_complete, window_exception, exception_valid, exception_group, exception_slot,
               exception_id, exception_ack_valid, exception_ack_group, exception_ack_slot, exception_ack_id,
               inputs_now.write, inputs_now.write_group, retire_valid, retire_group, flush_active, walk_valid, walk_group,
               walk_member, walk_hold, walk_busy, freelist_valid);
    inputs_older = inputs_previous;
    inputs_previous = inputs_now;
  end

  // Stimulus state: the groups as the top and the cluster see them
  int seed = 1;
  int in_flight_limit = 24;
  int writeback_delay = 12;
  int exception_percent = 3;
  int draw_percent = 90;
  int hold_percent = 10;
  bit auto_writebacks = 1'b1;

  bit live [DEPTH];
  bit member [DEPTH];
  logic [SLOTS-1:0] slots_of [DEPTH];
  logic [UOP_BITS-1:0] uop_of [DEPTH][SLOTS];
  int write_due [DEPTH];
  int others_due [DEPTH];
  bit others_fault [DEPTH];
  int head_group = 0;
  int top_pointer = 0;
  int in_flight = 0;
  int groups_drawn = 0;
  int groups_retired = 0;
  int flushes = 0;

  typedef struct {
    int due;
    int group;
    int port;
    bit slot;
    bit exception;
    logic [CAUSE_BITS-1:0] cause;
    logic [ADDRESS_BITS-1:0] address;
  } writeback_t;

  writeback_t writebacks [$];
  int writes [$];

  function automatic logic [WRITEBACK_BITS-1:0] writeback_value(input int group, input bit slot, input bit exception,
                                                                input logic [CAUSE_BITS-1:0] cause,
                                                                input logic [ADDRESS_BITS-1:0] address);
    return {1'b1, GROUP_BITS'(group), slot, exception, cause, address};
  endfunction

  // An exception writeback with a random record
  function automatic logic [WRITEBACK_BITS-1:0] random_fault(input int group, input bit slot);
    logic [CAUSE_BITS-1:0] cause = CAUSE_BITS'($urandom);
    return writeback_value(group, slot, 1'b1, cause, ADDRESS_BITS'($urandom));
  endfunction

  // Top behaviour
  typedef enum {TOP_IDLE, TOP_RUN, TOP_FLUSH, TOP_WALK_WAIT, TOP_HOLDOFF} top_state_t;
  top_state_t top_state = TOP_IDLE;
  bit drawing = 1'b0;
  bit flush_level = 1'b0;
  bit retire_next = 1'b0;
  int retire_next_group = 0;
  bit mbist_next = 1'b0;
  int flush_group = 0;
  int walk_next_group = 0;
  int steps_left = 0;
  int walk_start_cycle = 0;
  int top_last_step = 0;
  int holdoff_end = 0;
  bit hold_history [3];

  // Exception store
  bit acks_enabled = 1'b1;
  bit ack_pending = 1'b0;
  int ack_due = 0;
  int ack_rest = 0;
  logic [GROUP_BITS-1:0] ack_group_held;
  logic ack_slot_held;
  logic [RECORD_ID_BITS-1:0] ack_id_held;

  // Group setup
  function automatic void draw_group(input int group, input bit in_mask, input logic [SLOTS-1:0] slots,
                                     input int delay);
    live[group] = 1'b1;
    member[group] = in_mask;
    slots_of[group] = slots;
    for (int s = 0; s < SLOTS; s++) uop_of[group][s] = {$urandom, $urandom};
    write_due[group] = cycle + 1 + delay;
    others_due[group] = cycle + $urandom_range(1, 6);
    if ($urandom_range(0, 99) < hold_percent) others_due[group] += $urandom_range(10, 60);
    others_fault[group] = $urandom_range(0, 199) < 2;
    if (in_mask) writes.push_back(group);
    groups_drawn++;
  endfunction

  function automatic void add_writeback_on(input int port, input int due, input int group, input bit slot,
                                          input bit exception);
    writeback_t entry;
    entry.port = port;
    entry.due = due;
    entry.group = group;
    entry.slot = slot;
    entry.exception = exception;
    entry.cause = CAUSE_BITS'($urandom);
    entry.address = {$urandom, $urandom};
    writebacks.push_back(entry);
  endfunction

  function automatic void add_writeback(input int due, input int group, input bit slot, input bit exception);
    add_writeback_on(-1, due, group, slot, exception);
  endfunction

  function automatic void drop_writebacks(input int group);
    for (int i = writebacks.size() - 1; i >= 0; i--)
      if (writebacks[i].group == group) writebacks.delete(i);
  endfunction

  // Writebacks of a write taken in this cycle, with some repeated and some
  // exceptions on complete slots
  function automatic void schedule_writebacks(input int group);
    for (int s = 0; s < SLOTS; s++) begin
      int due;
      if (!slots_of[group][s]) begin
        if ($urandom_range(0, 99) < 3) add_writeback(cycle + 1 + $urandom_range(0, 4), group, s[0], 1'b0);
        continue;
      end
      due = cycle + 1 + $urandom_range(0, writeback_delay);
      if ($urandom_range(0, 99) < 5) due += $urandom_range(0, 4 * writeback_delay);
      add_writeback(due, group, s[0], $urandom_range(0, 99) < exception_percent);
      if ($urandom_range(0, 99) < 8)
        add_writeback(due + $urandom_range(0, 6), group, s[0], $urandom_range(0, 99) < 30);
    end
  endfunction

  // Retire, flush and draw, one cycle of the top
  task automatic top_cycle();
    case (top_state)
      TOP_RUN: begin
        if (in_flight > 0 && others_due[top_pointer] <= cycle) begin
          bit here_complete;
          bit here_exception;
          int index;
          here_complete = 1'b1;
          here_exception = 1'b0;
          if (member[top_pointer]) begin
            index = wrap(top_pointer - int'(window_base));
            if (index >= WINDOW) begin
              fail($sformatf("oldest group %0d outside the window at base %0d", top_pointer, window_base));
              here_complete = 1'b0;
            end else begin
              here_complete = window_complete[index];
              here_exception = window_exception[index];
            end
          end
          if (here_complete && (here_exception || others_fault[top_pointer])) begin
            top_state = TOP_FLUSH;
            flush_level = 1'b1;
            flush_group = top_pointer;
            walk_next_group = top_pointer;
            steps_left = in_flight;
            walk_start_cycle = cycle + 1 + $urandom_range(2, 6);
            flushes++;
          end else if (here_complete) begin
            retire_next = 1'b1;
            retire_next_group = top_pointer;
            live[top_pointer] = 1'b0;
            drop_writebacks(top_pointer);
            top_pointer = wrap(top_pointer + 1);
            in_flight--;
            groups_retired++;
          end
        end
        if (top_state == TOP_RUN && drawing && in_flight < in_flight_limit && $urandom_range(0, 99) < draw_percent) begin
          bit in_mask;
          logic [SLOTS-1:0] slots;
          in_mask = $urandom_range(0, 99) < 85;
          slots = SLOTS'($urandom_range(1, 3));
          draw_group(head_group, in_mask, slots, $urandom_range(0, 99) < 10 ? $urandom_range(0, 20) : $urandom_range(0, 2));
          head_group = wrap(head_group + 1);
          in_flight++;
        end
      end

      // The top's step register sees walk_hold through two registers
      TOP_FLUSH: begin
        if (cycle >= walk_start_cycle && steps_left > 0 && !hold_history[2] && $urandom_range(0, 99) >= 15) begin
          walk_valid = 1'b1;
          walk_group = GROUP_BITS'(walk_next_group);
          walk_member = member[walk_next_group];
          walk_next_group = wrap(walk_next_group + 1);
          steps_left--;
          top_last_step = cycle;
        end
        if (steps_left == 0) top_state = TOP_WALK_WAIT;
      end

      TOP_WALK_WAIT: begin
        if (cycle >= top_last_step + WALK_TRUST_CYCLES && walk_busy === 1'b0) begin
          holdoff_end = cycle + FLUSH_HOLDOFF;
          top_state = TOP_HOLDOFF;
        end
      end

      TOP_HOLDOFF: begin
        if (cycle >= holdoff_end) begin
          flush_level = 1'b0;
          writebacks.delete();
          if (writes.size() != 0) fail("a write of a flushed group was still due after its walk");
          writes.delete();
          for (int g = 0; g < DEPTH; g++) live[g] = 1'b0;
          head_group = flush_group;
          top_pointer = flush_group;
          in_flight = 0;
          top_state = TOP_RUN;
        end
      end

      default: ;
    endcase
  endtask

  // Micro-op writes, in any group order, only while the partition is ready
  task automatic write_channel();
    int choices [$];
    int pick;
    int group;
    if (dispatch_ready !== 1'b1) return;
    foreach (writes[i]) if (write_due[writes[i]] <= cycle) choices.push_back(i);
    if (choices.size() == 0) return;
    pick = choices[$urandom_range(0, choices.size() - 1)];
    group = writes[pick];
    writes.delete(pick);
    dispatch_valid = 1'b1;
    dispatch_group = GROUP_BITS'(group);
    dispatch_uop_valid = slots_of[group];
    dispatch_uop0 = uop_of[group][0];
    dispatch_uop1 = uop_of[group][1];
    if (auto_writebacks) schedule_writebacks(group);
  endtask

  // Writebacks that are due, each on a free port chosen at random
  task automatic writeback_channel();
    bit used [WRITEBACK_PORTS];
    int sent;
    for (int p = 0; p < WRITEBACK_PORTS; p++) used[p] = 1'b0;
    sent = 0;
    for (int i = 0; i < writebacks.size() && sent < WRITEBACK_PORTS; ) begin
      if (writebacks[i].due <= cycle && (writebacks[i].port < 0 || !used[writebacks[i].port])) begin
        int port;
        port = writebacks[i].port;
        if (port < 0) begin
          port = $urandom_range(0, WRITEBACK_PORTS - 1);
          while (used[port]) port = (port + 1) % WRITEBACK_PORTS;
        end
        used[port] = 1'b1;
        writeback[port] = writeback_value(writebacks[i].group, writebacks[i].slot, writebacks[i].exception,
                                         writebacks[i].cause, writebacks[i].address);
        writebacks.delete(i);
        sent++;
      end else begin
        i++;
      end
    end
  endtask

  task automatic acknowledge(input logic [GROUP_BITS-1:0] group, input logic slot,
                             input logic [RECORD_ID_BITS-1:0] id);
    exception_ack_valid = 1'b1;
    exception_ack_group = group;
    exception_ack_slot = slot;
    exception_ack_id = id;
  endtask

  // The store takes one offer at a time and acknowledges it one to three
  // cycles later, now and then with an identifier that no longer matches
  task automatic ack_channel();
    if (!acks_enabled) return;
    if (ack_rest > 0) begin
      ack_rest--;
    end else if (ack_pending) begin
      if (cycle >= ack_due) begin
        acknowledge(ack_group_held, ack_slot_held, ack_id_held);
        if ($urandom_range(0, 99) < 4) exception_ack_id = ack_id_held + 1'b1;
        ack_pending = 1'b0;
        ack_rest = 2;
      end
    end else if (exception_valid === 1'b1) begin
      ack_pending = 1'b1;
      ack_due = cycle + $urandom_range(1, 3);
      ack_group_held = exception_group;
      ack_slot_held = exception_slot;
      ack_id_held = exception_id;
    end
  endtask

  // One cycle of stimulus, a fraction of a cycle after the rising edge
  task automatic tick();
    @(posedge clk);
    #(drive_delay);
    cycle++;
    dispatch_valid = 1'b0;
    for (int p = 0; p < WRITEBACK_PORTS; p++) writeback[p] = '0;
    walk_valid = 1'b0;
    exception_ack_valid = 1'b0;
    retire_valid = retire_next;
    retire_group = GROUP_BITS'(retire_next_group);
    retire_next = 1'b0;
    flush_active = flush_level;
    mbist_start = mbist_next;
    mbist_next = 1'b0;
    hold_history[2] = hold_history[1];
    hold_history[1] = hold_history[0];
    hold_history[0] = walk_hold === 1'b1;
    top_cycle();
    write_channel();
    writeback_channel();
    ack_channel();
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  task automatic reset_partition();
    core_reset = 1'b1;
    ticks(8);
    core_reset = 1'b0;
    ticks(6);
    top_state = TOP_RUN;
  endtask

  // Traffic until the ring drains again
  task automatic traffic(input int cycles);
    int limit;
    drawing = 1'b1;
    ticks(cycles);
    drawing = 1'b0;
    limit = cycle + 4000;
    while ((in_flight > 0 || top_state != TOP_RUN || writes.size() > 0) && cycle < limit) tick();
    if (in_flight > 0 || top_state != TOP_RUN) fail($sformatf("ring did not drain, %0d groups left", in_flight));
    ticks(8);
  endtask

  function automatic bit window_shows(input int group, input bit complete_bit, input bit exception_bit);
    int index;
    index = wrap(group - int'(window_base));
    return index < WINDOW && window_complete[index] === complete_bit && window_exception[index] === exception_bit;
  endfunction

  task automatic report_test(input string name, input bit passed, input string detail);
    if (passed) $display("test %s: PASS, %s", name, detail);
    else begin
      $display("test %s: FAIL, %s", name, detail);
      fail($sformatf("test %s", name));
    end
  endtask

  // Writebacks inside a flush window that no walk follows, one on every port
  // for each group of a full ring, all on one slot. Every group must still
  // show incomplete after the window, and completes from the first cycle
  // after it.
  task automatic flush_window_sweep(input bit slot);
    int base;
    int limit;
    bit passed;
    base = head_group;
    auto_writebacks = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      draw_group(wrap(base + i), 1'b1, slot ? 2'b10 : 2'b01, 0);
      others_due[wrap(base + i)] = cycle + 100000;
      others_fault[wrap(base + i)] = 1'b0;
    end
    in_flight = DEPTH;
    limit = cycle + 2 * DEPTH;
    while (writes.size() > 0 && cycle < limit) tick();
    ticks(4);

    flush_level = 1'b1;
    for (int i = 0; i < DEPTH; i++)
      for (int p = 0; p < WRITEBACK_PORTS; p++)
        add_writeback_on(p, cycle + 1 + i, wrap(base + i + p * (DEPTH / WRITEBACK_PORTS)), slot,
                         $urandom_range(0, 99) < 20);
    ticks(DEPTH);
    flush_level = 1'b0;
    for (int i = 0; i < DEPTH; i++) add_writeback(cycle + 1 + i, wrap(base + i), slot, 1'b0);
    for (int i = 0; i < DEPTH; i++) others_due[wrap(base + i)] = cycle;
    ticks(1);
    passed = window_complete === '0 && window_exception === '0 && exception_valid === 1'b0;
    report_test($sformatf("flush_window_sweep_slot%0d", slot), passed,
                $sformatf("window %h exception %h offer %b after the window", window_complete, window_exception,
                          exception_valid));

    limit = cycle + 4 * DEPTH;
    while (in_flight > 0 && cycle < limit) tick();
    if (in_flight > 0) fail($sformatf("full ring did not retire after the flush window, %0d left", in_flight));
    auto_writebacks = 1'b1;
  endtask

  // A flush whose walk meets a member group with its write held back: the
  // queue fills, walk_hold stops the steps, and the walk goes on once the
  // write arrives. Hold must be up from the fourth cycle after the third step
  // that waits, which allows its register and one cycle more.
  task automatic walk_waits_for_write();
    int base;
    int blocked;
    int steps_after_block;
    int level_cycle;
    bit hold_late;
    int limit;
    base = head_group;
    blocked = wrap(base + 1);
    auto_writebacks = 1'b0;
    for (int i = 0; i < 14; i++) begin
      int group;
      group = wrap(base + i);
      draw_group(group, i != 4 && i != 9, i % 3 == 2 ? 2'b10 : 2'b11, 0);
      others_due[group] = cycle + 100000;
      others_fault[group] = 1'b0;
    end
    write_due[blocked] = cycle + 100000;
    head_group = wrap(base + 14);
    in_flight += 14;
    ticks(16);
    add_writeback(cycle + 1, base, 1'b0, 1'b1);
    add_writeback(cycle + 1, base, 1'b1, 1'b0);
    for (int i = 2; i < 14; i++) add_writeback(cycle + 20 + i, wrap(base + i), 1'b1, 1'b0);
    ticks(20);
    for (int i = 0; i < 14; i++) others_due[wrap(base + i)] = cycle;

    limit = cycle + 200;
    while (top_state == TOP_RUN && cycle < limit) tick();
    if (top_state == TOP_RUN) fail("bench: the faulting group did not flush");

    steps_after_block = 0;
    level_cycle = -1;
    hold_late = 1'b0;
    limit = cycle + 60;
    while (cycle < limit) begin
      tick();
      if (walk_valid && wrap(int'(walk_group) - blocked) < 14) begin
        steps_after_block++;
        if (steps_after_block == WALK_HOLD_LEVEL) level_cycle = cycle;
      end
      if (level_cycle >= 0 && cycle >= level_cycle + 4 && walk_hold !== 1'b1) hold_late = 1'b1;
    end
    report_test("walk_hold_queue", level_cycle >= 0 && !hold_late && steps_after_block <= WALK_QUEUE && steps_left > 0,
                $sformatf("walk_hold %0s, %0d steps from the held group on, %0d steps left",
                          hold_late ? "late or low" : "in time", steps_after_block, steps_left));
    if (walk_busy !== 1'b1) fail("walk_busy low while steps wait for a write");

    write_due[blocked] = cycle;
    limit = cycle + 400;
    while (top_state != TOP_RUN && cycle < limit) tick();
    report_test("walk_resumes_after_write", top_state == TOP_RUN && head_group == base,
                $sformatf("%0s, next group %0d", top_state == TOP_RUN ? "walk done" : "walk still open", head_group));
    auto_writebacks = 1'b1;
  endtask

  // Flushes of a ring that holds one group, whose walk is a single step
  task automatic single_step_walks();
    int limit;
    auto_writebacks = 1'b0;
    for (int i = 0; i < 4; i++) begin
      int group;
      group = head_group;
      draw_group(group, 1'b1, 2'b11, 0);
      others_due[group] = cycle;
      others_fault[group] = 1'b0;
      head_group = wrap(head_group + 1);
      in_flight++;
      ticks(3);
      add_writeback(cycle + 1, group, i[0], 1'b1);
      add_writeback(cycle + 1 + i, group, !i[0], 1'b0);
      limit = cycle + 200;
      while ((in_flight > 0 || top_state != TOP_RUN) && cycle < limit) tick();
      if (in_flight > 0 || top_state != TOP_RUN) fail($sformatf("single group %0d did not flush", group));
      ticks(4);
    end
    auto_writebacks = 1'b1;
  endtask

  // Exception writebacks that race for the held record
  typedef struct {
    int offset;
    int port;
    int group;
    bit slot;
  } race_entry_t;

  race_entry_t race_entries [$];

  function automatic void race(input int offset, input int port, input int group, input bit slot);
    race_entry_t entry;
    entry.offset = offset;
    entry.port = port;
    entry.group = group;
    entry.slot = slot;
    race_entries.push_back(entry);
  endfunction

  // Oldest first: group from the pointer, slot, then the first presented and
  // the lower port
  function automatic int race_rank(input race_entry_t entry);
    return ((entry.group * SLOTS + int'(entry.slot)) * 4 + entry.offset) * WRITEBACK_PORTS + entry.port;
  endfunction

  // Groups from the pointer on, written in full, that the top does not retire
  // until released
  task automatic race_groups(output int base);
    int limit;
    base = head_group;
    if (int'(window_base) != base || in_flight != 0)
      fail($sformatf("bench: race set up at base %0d with %0d groups in flight, pointer copy %0d", base, in_flight,
                     window_base));
    auto_writebacks = 1'b0;
    for (int i = 0; i < RACE_GROUPS; i++) begin
      draw_group(wrap(base + i), 1'b1, 2'b11, 0);
      others_due[wrap(base + i)] = cycle + 100000;
      others_fault[wrap(base + i)] = 1'b0;
    end
    head_group = wrap(base + RACE_GROUPS);
    in_flight += RACE_GROUPS;
    limit = cycle + 40;
    while (writes.size() > 0 && cycle < limit) tick();
    ticks(3);
    acks_enabled = 1'b0;
    ack_pending = 1'b0;
    ack_rest = 0;
  endtask

  // Completion of every slot, the acknowledges, and the flush of the oldest
  // faulting group
  task automatic race_release(input int base, input string name);
    int limit;
    acks_enabled = 1'b1;
    for (int i = 0; i < RACE_GROUPS; i++) begin
      for (int s = 0; s < SLOTS; s++) add_writeback(cycle + 1 + i, wrap(base + i), s[0], 1'b0);
      others_due[wrap(base + i)] = cycle;
    end
    limit = cycle + 300;
    while ((in_flight > 0 || top_state != TOP_RUN) && cycle < limit) tick();
    if (in_flight > 0 || top_state != TOP_RUN) fail($sformatf("%s: ring did not drain, %0d groups left", name, in_flight));
    auto_writebacks = 1'b1;
    ticks(4);
  endtask

  // The entries of race_entries in one or two cycles with no acknowledge.
  // Whatever order they meet in, the partition must end up holding the
  // oldest record.
  task automatic record_race(input string name);
    int base;
    int last_offset;
    int oldest;
    logic [CAUSE_BITS-1:0] cause [$];
    logic [ADDRESS_BITS-1:0] address [$];
    bit passed;

    race_groups(base);
    last_offset = 0;
    oldest = 0;
    foreach (race_entries[i]) begin
      cause.push_back(CAUSE_BITS'($urandom));
      address.push_back({$urandom, $urandom});
      if (race_entries[i].offset > last_offset) last_offset = race_entries[i].offset;
      if (race_rank(race_entries[i]) < race_rank(race_entries[oldest])) oldest = i;
    end
    for (int t = 0; t <= last_offset; t++) begin
      tick();
      foreach (race_entries[i]) begin
        if (race_entries[i].offset == t)
          writeback[race_entries[i].port] = writeback_value(wrap(base + race_entries[i].group), race_entries[i].slot,
                                                           1'b1, cause[i], address[i]);
      end
    end
    ticks(8);

    passed = exception_valid === 1'b1 && int'(exception_group) == wrap(base + race_entries[oldest].group)
             && exception_slot === race_entries[oldest].slot && exception_cause === cause[oldest]
             && exception_address === address[oldest];
    report_test(name, passed, $sformatf("offer %b group %0d slot %0d, expected group %0d slot %0d from port %0d",
                                        exception_valid, exception_group, exception_slot,
                                        wrap(base + race_entries[oldest].group), race_entries[oldest].slot,
                                        race_entries[oldest].port));
    race_entries.delete();
    race_release(base, name);
  endtask

  // Races with a known outcome, then random ones. The pointer group's own
  // record waits a cycle as the standby, so it is raced against records one
  // cycle later as well.
  task automatic record_races(input int random_races);
    race(0, 0, 2, 1'b0); race(0, 1, 1, 1'b0);
    record_race("race_older_on_higher_port");
    race(0, 0, 2, 1'b0); race(0, 1, 1, 1'b1);
    record_race("race_older_group_on_slot_1");
    race(0, 1, 1, 1'b1); race(0, 3, 1, 1'b1);
    record_race("race_one_slot_ports_1_3");
    race(0, 1, 1, 1'b0); race(0, 3, 3, 1'b0);
    record_race("race_port_1_older_than_3");
    race(0, 1, 3, 1'b1); race(0, 3, 2, 1'b0);
    record_race("race_port_3_older_than_1");
    race(0, 0, 4, 1'b0); race(0, 1, 3, 1'b1); race(0, 2, 2, 1'b0); race(0, 3, 1, 1'b1);
    record_race("race_four_ports");
    race(0, 0, 0, 1'b1); race(1, 2, 1, 1'b0);
    record_race("race_standby_then_younger");
    race(0, 0, 0, 1'b0); race(1, 3, 2, 1'b1); race(1, 1, 0, 1'b1);
    record_race("race_standby_then_same_group");
    race(0, 1, 3, 1'b0); race(1, 2, 0, 1'b1);
    record_race("race_younger_then_standby");

    for (int r = 0; r < random_races; r++) begin
      int entries;
      bit used [2][WRITEBACK_PORTS];
      for (int t = 0; t < 2; t++) for (int p = 0; p < WRITEBACK_PORTS; p++) used[t][p] = 1'b0;
      entries = $urandom_range(2, 6);
      for (int i = 0; i < entries; i++) begin
        int offset;
        int port;
        offset = $urandom_range(0, 1);
        if (used[offset][0] && used[offset][1] && used[offset][2] && used[offset][3]) offset = 1 - offset;
        port = $urandom_range(0, WRITEBACK_PORTS - 1);
        while (used[offset][port]) port = (port + 1) % WRITEBACK_PORTS;
        used[offset][port] = 1'b1;
        race(offset, port, $urandom_range(0, RACE_GROUPS - 1), 1'($urandom_range(0, 1)));
      end
      record_race($sformatf("race_random_%0d", r));
    end
  endtask

  // An acknowledge that comes back after four loads of the held record, the
  // last of them a second record of the same slot. It names a replaced record,
  // so the record held must stay. The store takes the first record twice, and
  // the second take is acknowledged as late as the interface allows. The
  // writebacks are placed so that the record is replaced on four edges in a
  // row, by ever older records.
  task automatic identifier_round();
    int base;
    int take_loads;
    logic [GROUP_BITS-1:0] taken_group;
    logic taken_slot;
    logic [RECORD_ID_BITS-1:0] taken_id;
    record_t met_record;
    logic [RECORD_ID_BITS-1:0] met_id;
    int met_loads;
    bit reached;
    bit passed;

    race_groups(base);
    tick();
    writeback[0] = random_fault(wrap(base + 1), 1'b0);
    ticks(2);
    writeback[1] = random_fault(wrap(base + 3), 1'b0);

    // First take, acknowledged at once
    tick();
    writeback[2] = random_fault(wrap(base + 2), 1'b0);
    taken_group = exception_group;
    taken_slot = exception_slot;
    taken_id = exception_id;
    reached = exception_valid === 1'b1 && int'(exception_group) == wrap(base + 1) && exception_slot === 1'b0;
    acknowledge(taken_group, taken_slot, taken_id);

    // Second take of the same offer
    tick();
    writeback[3] = random_fault(wrap(base + 1), 1'b1);
    reached = reached && exception_valid === 1'b1 && exception_group === taken_group
              && exception_slot === taken_slot && exception_id === taken_id;
    tick();
    take_loads = offer_loads;
    writeback[0] = random_fault(wrap(base + 1), 1'b0);

    // Late acknowledge of the second take, which meets the next cycle's record
    ticks(2);
    acknowledge(taken_group, taken_slot, taken_id);
    tick();
    met_record = offered_record();
    met_id = exception_id;
    reached = reached && exception_valid === 1'b1 && exception_group === taken_group && exception_slot === taken_slot;
    tick();
    met_loads = offer_loads;
    reached = reached && met_loads - take_loads == ACK_REACH;
    passed = exception_valid === 1'b1 && offered_record() === met_record && exception_id === met_id;
    if (!reached) fail("bench: identifier_round did not meet a second record of the slot after four loads");
    report_test("identifier_round", passed,
                $sformatf("record of group %0d slot %0d %0s after a late acknowledge of identifier %0d, which it shows as %0d",
                          taken_group, taken_slot, passed ? "still held" : "released", taken_id, met_id));
    race_release(base, "identifier_round");
  endtask

  // MBIST run from an empty ring
  task automatic mbist_run();
    int limit;
    mbist_next = 1'b1;
    limit = cycle + 4;
    while (!mbist_running && cycle < limit) tick();
    if (!mbist_running) fail("bench: the MBIST start was not seen");
    limit = cycle + MBIST_CYCLES_MAX + 40;
    while (!mbist_finished && cycle < limit) tick();
    report_test("mbist_run", mbist_finished && mbist_fail === 2'b00,
                $sformatf("done %b fail %b", mbist_done, mbist_fail));
    ticks(20);
  endtask

  // Main sequence and watchdog
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace_cycles));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("in_flight=%d", in_flight_limit));
    void'($value$plusargs("writeback_delay=%d", writeback_delay));
    void'($value$plusargs("exception_percent=%d", exception_percent));
    void'($urandom(seed));
    drive_delay = clk_period * 0.2;
    for (int g = 0; g < DEPTH; g++) begin
      live[g] = 1'b0;
      base_seen[g] = 1'b0;
      model_uop_slots[g] = '0;
    end
    reset_partition();

    case (test_name)
      "window": traffic(5000);
      "flush": begin
        flush_window_sweep(1'b0);
        flush_window_sweep(1'b1);
        traffic(50);
        walk_waits_for_write();
        single_step_walks();
        exception_percent = 12;
        traffic(1500);
      end
      "records": begin
        traffic(100);
        record_races(8);
        identifier_round();
        traffic(300);
        record_races(4);
      end
      "mbist": begin
        traffic(300);
        mbist_run();
        traffic(300);
        mbist_run();
        traffic(100);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    begin
      int bases;
      bases = 0;
      for (int g = 0; g < DEPTH; g++) if (base_seen[g]) bases++;
      $display("summary: %0d groups drawn, %0d retired, %0d flushes, %0d records acknowledged, %0d window checks",
               groups_drawn, groups_retired, flushes, records_acknowledged, window_checks);
      $display("summary: %0d of %0d pointer values, %0d exception bits shown (%0d at positions 8 to 15), %0d MBIST runs",
               bases, DEPTH, exception_bits_seen, far_exception_bits, mbist_runs);
      if (test_name == "window" && bases != DEPTH) fail("the pointer copy did not take every value");
    end
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(100000.0);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $error("watchdog");
    $finish;
  end

endmodule
