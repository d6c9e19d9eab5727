// TAP access and MBIST of the final netlists, checked against the interface page
`timescale 1ns/1ps

`define CLUSTER_SIGNALS(N) \
  logic                      dispatch_c``N``_valid = 1'b0; \
  wire                       dispatch_c``N``_ready; \
  logic [GROUP_BITS-1:0]     dispatch_c``N``_group = '0; \
  logic [SLOTS-1:0]          dispatch_c``N``_uop_valid = '0; \
  logic [UOP_BITS-1:0]       dispatch_c``N``_uop0 = '0; \
  logic [UOP_BITS-1:0]       dispatch_c``N``_uop1 = '0; \
  logic [WRITEBACK_BITS-1:0] writeback_c``N``_p0 = '0; \
  logic [WRITEBACK_BITS-1:0] writeback_c``N``_p1 = '0; \
  logic [WRITEBACK_BITS-1:0] writeback_c``N``_p2 = '0; \
  logic [WRITEBACK_BITS-1:0] writeback_c``N``_p3 = '0; \
  wire  [SLOTS-1:0]          freelist_c``N``_valid; \
  wire  [PREG_BITS-1:0]      freelist_c``N``_preg0; \
  wire  [PREG_BITS-1:0]      freelist_c``N``_preg1;

module tap_final_tb;
  import rob_pkg::*;

  // Values of the interface page
  localparam logic [31:0] EXPECTED_IDCODE = 32'h24D5_2001;
  localparam logic [31:0] EXPECTED_ID = 32'h524F_0280;
  localparam logic [3:0] EXPECTED_IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h00C;
  localparam int SRAM_COUNT = 10;
  localparam logic [15:0] BYPASS_IN = 16'hA5C3;
  localparam logic [15:0] BYPASS_OUT = {BYPASS_IN[14:0], 1'b0};

  // March C- touches every word in five write elements and five read elements
  localparam int WRITES_PER_RUN = 5 * 128;
  localparam int READS_PER_RUN = 5 * 128;

  // Clocks and resets
  // The clocks stay unknown for a tck period, while the inputs and the asserted resets settle.
  // A clock that left unknown at time 0 would give the falling-edge flops an edge then.
  localparam real CLOCK_START = 20.0;
  logic clk;
  logic hclk;
  logic tck;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic trst_n = 1'b1;
  // The core clock runs at the speed grade's period (+clk_period_ns), 1.0667 ns by default
  real clk_period = 1.0667;
  initial begin
    void'($value$plusargs("clk_period_ns=%f", clk_period));
    #CLOCK_START clk = 1'b0;
    forever #(clk_period / 2.0) clk = !clk;
  end
  initial begin
    #CLOCK_START hclk = 1'b0;
    forever #1.25 hclk = !hclk;
  end
  initial begin
    #CLOCK_START tck = 1'b0;
    forever #10 tck = !tck;
  end

  // Ports, every input other than the TAP's and the AHB's at its idle value
  wire                   dispatch_ready;
  wire [GROUP_BITS-1:0]  dispatch_group;
  logic                  dispatch_valid = 1'b0;
  logic [CLUSTERS-1:0]   dispatch_mask = '0;
  logic [PC_BITS-1:0]    dispatch_pc = '0;
  `CLUSTER_SIGNALS(0)
  `CLUSTER_SIGNALS(1)
  `CLUSTER_SIGNALS(2)
  `CLUSTER_SIGNALS(3)
  wire                   freelist_retire_valid;
  wire [GROUP_BITS-1:0]  freelist_retire_group;
  wire                   flush_valid;
  wire [GROUP_BITS-1:0]  flush_group;
  wire [PC_BITS-1:0]     flush_pc;
  wire [1:0]             flush_cluster;
  wire                   flush_slot;
  wire [CAUSE_BITS-1:0]  flush_cause;
  wire [ADDRESS_BITS-1:0] flush_address;
  logic                  hsel = 1'b0;
  logic [11:0]           haddr = '0;
  logic [1:0]            htrans = '0;
  logic                  hwrite = 1'b0;
  logic [2:0]            hsize = 3'd2;
  logic [2:0]            hburst = '0;
  logic [3:0]            hprot = 4'b0011;
  logic [31:0]           hwdata = '0;
  wire                   hready;
  wire                   hreadyout;
  wire                   hresp;
  wire [31:0]            hrdata;
  logic                  tms = 1'b1;
  logic                  tdi = 1'b0;
  wire                   tdo;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  assign hready = hreadyout;

  moorea_rob dut (.*);

  // Results
  int checks = 0;
  int failures = 0;

  task automatic check(input bit ok, input string what, input string detail);
    checks++;
    if (ok) begin
      $display("TAP PASS %s: %s", what, detail);
    end else begin
      failures++;
      $display("TAP FAIL %s: %s", what, detail);
    end
  endtask

  // SRAM accesses, counted at every macro's pins from a start until its run is done
  bit counting = 1'b0;
  int counters = 0;
  event report;

  // TAP steps: tms and tdi change on the falling edge of tck, tdo is taken on the rising edge
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_steps(input int count, input logic mode);
    logic unused;
    repeat (count) tap_step(mode, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift to Run-Test/Idle, first bit in and out in bit 0
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    logic out;
    data_out = '0;
    tap_steps(1, 1'b1);
    if (instruction) tap_steps(1, 1'b1);
    tap_steps(2, 1'b0);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], out);
      data_out[index] = out;
    end
    tap_steps(1, 1'b1);
    tap_steps(1, 1'b0);
  endtask

  int instruction_scans = 0;
  int capture_mismatches = 0;

  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [31:0] out;
    tap_scan(1'b1, 4, {28'b0, code}, out);
    captured = out[3:0];
    instruction_scans++;
    if (captured !== EXPECTED_IR_CAPTURE) capture_mismatches++;
  endtask

  task automatic read_idcode(output logic [31:0] value);
    tap_scan(1'b0, 32, '0, value);
  endtask

  task automatic tap_status(output logic [15:0] status);
    logic [3:0] captured;
    logic [31:0] out;
    load_instruction(IR_MBIST_STATUS, captured);
    tap_scan(1'b0, 16, '0, out);
    status = out[15:0];
  endtask

  // AHB transfers, one at a time; hreadyout is sampled on the falling edge of hclk
  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waited = 0;
    error = 1'b0;
    read_data = '0;
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    do begin
      @(negedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < 200);
    @(posedge hclk);
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waited = 0;
    do begin
      @(negedge hclk);
      if (hresp !== 1'b0) error = 1'b1;
      waited++;
    end while (hreadyout !== 1'b1 && waited < 400);
    if (hreadyout !== 1'b1) error = 1'b1;
    read_data = hrdata;
    @(posedge hclk);
  endtask

  // MBIST run from one start, polled through the TAP or over AHB until done
  task automatic mbist_run(input bit through_tap, output bit busy_seen, output logic [15:0] status);
    logic [3:0] captured;
    logic [31:0] out;
    bit error;
    busy_seen = 1'b0;
    status = '0;
    counting = 1'b1;
    if (through_tap) begin
      load_instruction(IR_MBIST_START, captured);
      tap_scan(1'b0, 1, 32'h1, out);
    end else begin
      ahb_transfer(REG_COMMAND, 1'b1, 32'h1, out, error);
      if (error) check(1'b0, "AHB start", "COMMAND write answered ERROR or hung");
    end
    for (int poll = 0; poll < 400 && status[1] !== 1'b1; poll++) begin
      if (through_tap) begin
        tap_status(status);
      end else begin
        ahb_transfer(REG_MBIST_STATUS, 1'b0, '0, out, error);
        status = out[15:0];
      end
      if (status[0] === 1'b1) busy_seen = 1'b1;
    end
    repeat (4) @(posedge clk);
    counting = 1'b0;
    ->report;
    #1;
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] out;
    logic [3:0] captured;
    logic [15:0] status;
    logic [15:0] bypass_out;
    logic [7:0] shifted;
    bit busy_seen;
    bit error;
    int bypass_failures;

    // The resets fall after time 0, so that flops with an asynchronous reset see an edge.
    // Each is released on a falling edge of the clock whose rising edge its synchronizer
    // samples on, half a period from it, and midway between two edges of tck.
    #0.3;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    #(CLOCK_START + 44 - 0.3);
    @(negedge hclk) hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (40) @(posedge clk);

    // trst_n at start-up selects IDCODE
    tap_steps(1, 1'b0);
    read_idcode(value);
    check(value === EXPECTED_IDCODE, "trst_n reset",
          $sformatf("data register scan without an instruction scan reads %08h, expected %08h", value, EXPECTED_IDCODE));

    ahb_transfer(REG_ID, 1'b0, '0, value, error);
    check(!error && value === EXPECTED_ID, "ID over AHB", $sformatf("%08h, expected %08h", value, EXPECTED_ID));

    // Instruction capture and BYPASS on every code without a data register of its own
    load_instruction(4'b1111, captured);
    check(captured === EXPECTED_IR_CAPTURE, "instruction capture",
          $sformatf("%b, expected %b", captured, EXPECTED_IR_CAPTURE));
    bypass_failures = 0;
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST_START || code == IR_MBIST_STATUS) continue;
      load_instruction(4'(code), captured);
      tap_scan(1'b0, 16, {16'b0, BYPASS_IN}, out);
      bypass_out = out[15:0];
      if (bypass_out !== BYPASS_OUT) begin
        check(1'b0, $sformatf("BYPASS %b", code[3:0]),
              $sformatf("%04h shifts out as %04h, expected %04h", BYPASS_IN, bypass_out, BYPASS_OUT));
        bypass_failures++;
      end
    end
    check(bypass_failures == 0, "BYPASS",
          $sformatf("every one of 13 codes shifts %04h out as %04h, one stage that captures 0", BYPASS_IN, BYPASS_OUT));

    // Five TMS ones from Shift-DR, after ones shifted through BYPASS
    load_instruction(4'b1111, captured);
    tap_steps(1, 1'b1);
    tap_steps(2, 1'b0);
    for (int index = 0; index < 8; index++) tap_step(1'b0, 1'b1, shifted[index]);
    tap_steps(5, 1'b1);
    tap_steps(1, 1'b0);
    read_idcode(value);
    check(shifted === 8'hFE && value === EXPECTED_IDCODE, "five TMS ones from Shift-DR",
          $sformatf("BYPASS shifts ff out as %02h, expected fe, then IDCODE reads %08h", shifted, value));

    // Five TMS ones from Shift-IR, whose path passes Update-IR with 1111 shifted in
    tap_steps(2, 1'b1);
    tap_steps(2, 1'b0);
    for (int index = 0; index < 5; index++) begin
      logic unused;
      tap_step(index == 4, 1'b1, unused);
    end
    tap_steps(4, 1'b1);
    tap_steps(1, 1'b0);
    read_idcode(value);
    check(value === EXPECTED_IDCODE, "five TMS ones from Shift-IR",
          $sformatf("through Update-IR with 1111 shifted in, IDCODE reads %08h", value));

    // trst_n in the middle of a tck cycle with BYPASS selected
    load_instruction(4'b1111, captured);
    tap_scan(1'b0, 8, 32'hFF, out);
    @(negedge tck);
    #3;
    trst_n = 1'b0;
    #14;
    @(negedge clk) trst_n = 1'b1;
    tap_steps(1, 1'b0);
    read_idcode(value);
    check(out[7:0] === 8'hFE && value === EXPECTED_IDCODE, "trst_n with BYPASS selected",
          $sformatf("BYPASS shifts ff out as %02h, expected fe, then IDCODE reads %08h", out[7:0], value));

    // MBIST started and read through the TAP, then read over AHB
    tap_status(status);
    check(status === 16'h0000, "MBIST_STATUS before a run", $sformatf("TAP reads %04h, expected 0000", status));
    mbist_run(1'b1, busy_seen, status);
    check(busy_seen, "MBIST busy through the TAP", "busy read as 1 while the run was on");
    check(status === 16'h000E, "MBIST from the TAP",
          $sformatf("TAP reads %04h, expected 000e (done, pass, source TAP, no SRAM failed)", status));
    ahb_transfer(REG_MBIST_STATUS, 1'b0, '0, value, error);
    check(!error && value === 32'h0000_000E, "MBIST_STATUS over AHB after the TAP run", $sformatf("%08h", value));

    // MBIST started and read over AHB, then read through the TAP
    mbist_run(1'b0, busy_seen, status);
    check(busy_seen, "MBIST busy over AHB", "busy read as 1 while the run was on");
    check(status === 16'h0006, "MBIST from AHB",
          $sformatf("AHB reads %04h, expected 0006 (done, pass, source AHB, no SRAM failed)", status));
    tap_status(status);
    check(status === 16'h0006, "MBIST_STATUS through the TAP after the AHB run", $sformatf("%04h", status));

    // An AHB start while a TAP run is busy is refused and sets bit 16, which the TAP does not show
    load_instruction(IR_MBIST_START, captured);
    tap_scan(1'b0, 1, 32'h1, out);
    repeat (40) @(posedge clk);
    ahb_transfer(REG_COMMAND, 1'b1, 32'h1, out, error);
    ahb_transfer(REG_MBIST_STATUS, 1'b0, '0, value, error);
    check(!error && value === 32'h0001_0009, "AHB start while busy",
          $sformatf("AHB reads %08h, expected 00010009 (busy, source TAP, start ignored)", value));
    repeat (1200) @(posedge clk);
    tap_status(status);
    ahb_transfer(REG_MBIST_STATUS, 1'b0, '0, value, error);
    check(status === 16'h000E && !error && value === 32'h0001_000E, "start ignored after the run",
          $sformatf("TAP reads %04h and AHB %08h, expected 000e and 0001000e", status, value));

    check(capture_mismatches == 0, "instruction capture on every instruction scan",
          $sformatf("%0d of %0d scans shifted out %b", instruction_scans - capture_mismatches, instruction_scans,
                    EXPECTED_IR_CAPTURE));
    check(counters == 2 * SRAM_COUNT, "SRAMs counted", $sformatf("%0d reports of %0d macros in two runs", counters, SRAM_COUNT));
    if (failures == 0) $display("TAP SUMMARY PASS: %0d checks in %.2f us", checks, $realtime / 1000.0);
    else $error("TAP SUMMARY FAIL: %0d of %0d checks failed", failures, checks);
    $finish;
  end

  initial begin
    #400000;
    $error("TAP SUMMARY FAIL: watchdog after 400 us");
    $finish;
  end

endmodule

// Per-macro access count of one MBIST run, bound into every SRAM model
module tap_final_sram_count (input logic wclk, input logic wen_in, input logic rclk, input logic ren_in);
  int writes = 0;
  int reads = 0;

  always @(posedge wclk) if (tap_final_tb.counting && wen_in === 1'b1) writes++;
  always @(posedge rclk) if (tap_final_tb.counting && ren_in === 1'b1) reads++;

  always @(tap_final_tb.report) begin
    tap_final_tb.counters++;
    tap_final_tb.check(writes == tap_final_tb.WRITES_PER_RUN && reads == tap_final_tb.READS_PER_RUN,
                       $sformatf("SRAM %m"), $sformatf("%0d writes and %0d reads in the run, expected %0d and %0d",
                       writes, reads, tap_final_tb.WRITES_PER_RUN, tap_final_tb.READS_PER_RUN));
    writes = 0;
    reads = 0;
  end
endmodule

bind fakeregfile_128x64 tap_final_sram_count access_count (.wclk(wclk), .wen_in(wen_in), .rclk(rclk), .ren_in(ren_in));
