// Four-state reset check: no control output of moorea_rob or its partitions is unknown after reset, and
// MBIST_STATUS reads known over AHB, start-ignored flag clear
`timescale 1ps/1ps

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

module xcheck_reset;
  import rob_pkg::*;

  localparam int CLK_HALF_PS = 533;
  localparam int HCLK_HALF_PS = 1250;
  localparam int TCK_HALF_PS = 10000;
  localparam int RESET_PS = 40000;
  localparam int CHECKED_CYCLES = 64;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;
  always #CLK_HALF_PS clk = !clk;
  always #HCLK_HALF_PS hclk = !hclk;
  always #TCK_HALF_PS tck = !tck;

  // Ports, every input at a known idle value
  wire                   dispatch_ready;
  wire [GROUP_BITS-1:0]  dispatch_group;
  logic                  dispatch_valid = 1'b0;
  logic [CLUSTERS-1:0]   dispatch_mask = 4'b0001;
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
  logic [3:0]            hprot = '0;
  logic [31:0]           hwdata = '0;
  logic                  hready = 1'b1;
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

  moorea_rob dut (.*);

  // Control outputs at the top and at each partition's pins
  wire [31:0] top_controls = {dispatch_ready, dispatch_c0_ready, dispatch_c1_ready, dispatch_c2_ready, dispatch_c3_ready,
                              freelist_c0_valid, freelist_c1_valid, freelist_c2_valid, freelist_c3_valid,
                              freelist_retire_valid, flush_valid, hreadyout, hresp, tdo, 14'b0};
  wire [4*14-1:0] partition_controls = {
    dut.u_bank0.dispatch_ready, dut.u_bank0.freelist_valid, dut.u_bank0.walk_hold, dut.u_bank0.walk_busy,
    dut.u_bank0.exception_valid, dut.u_bank0.mbist_done, dut.u_bank0.retire_valid, dut.u_bank0.walk_valid,
    dut.u_bank0.exception_ack_valid, dut.u_bank0.mbist_start, dut.u_bank0.flush_active, dut.u_bank0.core_reset,
    dut.u_bank0.scan_en,
    dut.u_bank1.dispatch_ready, dut.u_bank1.freelist_valid, dut.u_bank1.walk_hold, dut.u_bank1.walk_busy,
    dut.u_bank1.exception_valid, dut.u_bank1.mbist_done, dut.u_bank1.retire_valid, dut.u_bank1.walk_valid,
    dut.u_bank1.exception_ack_valid, dut.u_bank1.mbist_start, dut.u_bank1.flush_active, dut.u_bank1.core_reset,
    dut.u_bank1.scan_en,
    dut.u_bank2.dispatch_ready, dut.u_bank2.freelist_valid, dut.u_bank2.walk_hold, dut.u_bank2.walk_busy,
    dut.u_bank2.exception_valid, dut.u_bank2.mbist_done, dut.u_bank2.retire_valid, dut.u_bank2.walk_valid,
    dut.u_bank2.exception_ack_valid, dut.u_bank2.mbist_start, dut.u_bank2.flush_active, dut.u_bank2.core_reset,
    dut.u_bank2.scan_en,
    dut.u_bank3.dispatch_ready, dut.u_bank3.freelist_valid, dut.u_bank3.walk_hold, dut.u_bank3.walk_busy,
    dut.u_bank3.exception_valid, dut.u_bank3.mbist_done, dut.u_bank3.retire_valid, dut.u_bank3.walk_valid,
    dut.u_bank3.exception_ack_valid, dut.u_bank3.mbist_start, dut.u_bank3.flush_active, dut.u_bank3.core_reset,
    dut.u_bank3.scan_en};

  localparam string TOP_NAMES [19] = '{"dispatch_ready", "dispatch_c0_ready", "dispatch_c1_ready", "dispatch_c2_ready",
    "dispatch_c3_ready", "freelist_c0_valid[1]", "freelist_c0_valid[0]", "freelist_c1_valid[1]", "freelist_c1_valid[0]",
    "freelist_c2_valid[1]", "freelist_c2_valid[0]", "freelist_c3_valid[1]", "freelist_c3_valid[0]",
    "freelist_retire_valid", "flush_valid", "hreadyout", "hresp", "tdo", ""};
  localparam string PARTITION_NAMES [14] = '{"dispatch_ready", "freelist_valid[1]", "freelist_valid[0]", "walk_hold",
    "walk_busy", "exception_valid", "mbist_done", "retire_valid", "walk_valid", "exception_ack_valid", "mbist_start",
    "flush_active", "core_reset", "scan_en"};

  int unknown_count = 0;

  task automatic check_controls(int cycle);
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      if ($isunknown(top_controls[31 - bit_index])) begin
        unknown_count++;
        $error("cycle %0d after reset: %s is unknown", cycle, TOP_NAMES[bit_index]);
      end
    end
    for (int bank = 0; bank < CLUSTERS; bank++) begin
      for (int bit_index = 0; bit_index < 14; bit_index++) begin
        if ($isunknown(partition_controls[(CLUSTERS - bank) * 14 - 1 - bit_index])) begin
          unknown_count++;
          $error("cycle %0d after reset: u_bank%0d.%s is unknown", cycle, bank, PARTITION_NAMES[bit_index]);
        end
      end
    end
  endtask

  // One AHB read, with hreadyout sampled on the falling edge of hclk
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #200;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    @(posedge hclk);
    #200;
    hsel = 1'b0;
    htrans = 2'b00;
    for (int waited = 0; waited < 40; waited++) begin
      @(negedge hclk);
      if (hreadyout === 1'b1) break;
    end
    data = hrdata;
  endtask

  // Reset, then idle cycles with every check on the falling edge of clk
  initial begin
    logic [31:0] status;
    #RESET_PS;
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    repeat (3) @(posedge clk);
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge clk);
      check_controls(cycle);
    end
    ahb_read(12'h00C, status);
    if ($isunknown(status) || status !== 32'h0 || hresp !== 1'b0) begin
      unknown_count++;
      $error("MBIST_STATUS reads %h with hresp %b after reset, expected 0 with OKAY", status, hresp);
    end
    if (unknown_count == 0) begin
      $display("XCHECK PASS: %0d control outputs known in each of %0d cycles after reset, MBIST_STATUS reads 0",
               18 + 14 * CLUSTERS, CHECKED_CYCLES);
    end else begin
      $error("XCHECK FAIL: %0d unknown control values after reset", unknown_count);
    end
    $finish;
  end

endmodule
