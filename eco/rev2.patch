diff -ruN a/model/rob_model.py b/model/rob_model.py
--- a/model/rob_model.py
+++ b/model/rob_model.py
@@ -31,6 +31,15 @@
 COUNTER_NAMES = ("DISPATCHED", "RETIRED", "FLUSHES", "WALKED")
 
 
+def id_word():
+    """ID over AHB: tag, version and ring depth"""
+    return SIZES["AHB_ID_TAG"] << 16 | SIZES["VERSION"] << 8 | (DEPTH & 0xFF)
+
+
+def idcode():
+    return SIZES["IDCODE"]
+
+
 class CaseError(Exception):
     """The operation list asks for something whose outcome the interface leaves to timing."""
 
@@ -98,7 +107,7 @@
 
 
 class RobModel:
-    """Ring, completion, retire, flush and walk, free list, counters and MBIST status."""
+    """Ring, completion, retire, flush and walk, free list, counters, MBIST status and the start-ignored flag."""
 
     def __init__(self, depth=DEPTH):
         self.depth = depth
@@ -111,6 +120,10 @@
         self.counters = dict.fromkeys(COUNTER_NAMES, 0)
         self.counting = True
         self.mbist = {"busy": 0, "done": 0, "pass": 0, "source": 0, "fail": 0}
+        self.start_ignored = False
+
+    def core_reset(self):
+        self.__init__(self.depth)
 
     # Dispatch
     def draw(self, mask, pc):
@@ -208,16 +221,25 @@
     def clear_counters(self):
         self.counters = dict.fromkeys(COUNTER_NAMES, 0)
 
-    def mbist_request(self, ahb, tap):
-        if not (ahb or tap) or self.ring or self.mbist["busy"]:
+    # Requests of one clk cycle; both sources together are taken or refused together
+    def mbist_request(self, ahb, tap, flushing=False):
+        if not (ahb or tap):
+            return False
+        if self.ring or self.mbist["busy"] or flushing:
+            self.start_ignored = True
             return False
         self.mbist = {"busy": 1, "done": 0, "pass": 0, "source": 0 if ahb else 1, "fail": 0}
+        self.start_ignored = False
         return True
 
     def mbist_finish(self, fail_bits=0):
         self.mbist.update(busy=0, done=1, fail=fail_bits, **{"pass": int(fail_bits == 0)})
 
     def mbist_status(self):
+        """The 16-bit status, as the TAP reads it"""
         status = self.mbist
         return (status["busy"] | status["done"] << 1 | status["pass"] << 2 | status["source"] << 3
                 | (status["fail"] & 0x3FF) << 4)
+
+    def ahb_mbist_status(self):
+        return int(self.start_ignored) << 16 | self.mbist_status()
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -3,7 +3,7 @@
 import sys
 
 from model import cases
-from model.rob_model import DEPTH, CaseError, MicroOp, RobModel
+from model.rob_model import DEPTH, CaseError, MicroOp, RobModel, id_word, idcode
 
 failures = []
 
@@ -90,6 +90,37 @@
     expect("disabled counters hold", model.counters["DISPATCHED"], 0)
 
 
+def start_ignored():
+    model = RobModel()
+    model.draw(0b0001, 0)
+    model.mbist_request(ahb=False, tap=True)
+    expect("refused TAP start sets the flag", model.ahb_mbist_status(), 0x10000)
+    expect("TAP view has no flag", model.mbist_status(), 0)
+    model.core_reset()
+    expect("core reset clears the flag", model.ahb_mbist_status(), 0)
+    expect("AHB start taken", model.mbist_request(ahb=True, tap=False), True)
+    model.mbist_request(ahb=True, tap=False)
+    expect("AHB start while busy sets the flag", model.ahb_mbist_status(), 0x10001)
+    model.mbist_finish()
+    expect("flag outlives the run", model.ahb_mbist_status(), 0x10006)
+    expect("TAP start taken", model.mbist_request(ahb=False, tap=True), True)
+    expect("taken start clears the flag", model.ahb_mbist_status(), 0x00009)
+    model.mbist_finish()
+    model.mbist_request(ahb=True, tap=False, flushing=True)
+    expect("start during a flush sets the flag", model.ahb_mbist_status(), 0x1000E)
+    model.mbist_request(ahb=True, tap=True)
+    model.mbist_finish()
+    expect("both sources taken in one cycle", model.ahb_mbist_status(), 0x00006)
+    model.draw(0b0010, 0)
+    expect("both sources refused in one cycle", model.mbist_request(ahb=True, tap=True), False)
+    expect("flag after both refused", model.ahb_mbist_status(), 0x10006)
+
+
+def identification():
+    expect("ID of revision 2", id_word(), 0x524F0280)
+    expect("IDCODE of revision 2", idcode(), 0x24D52001)
+
+
 def stored_cases():
     files = cases.build_all()
     for name, text in sorted(files.items()):
@@ -109,6 +140,8 @@
     retire_in_order(wrong)
     flush_and_walk()
     rules()
+    start_ignored()
+    identification()
     stored_cases()
     for failure in failures:
         print("FAIL", failure)
diff -ruN a/rtl/moorea_rob.sv b/rtl/moorea_rob.sv
--- a/rtl/moorea_rob.sv
+++ b/rtl/moorea_rob.sv
@@ -202,6 +202,7 @@
   logic                                  mbist_accept;
   logic                                  mbist_busy;
   logic [15:0]                           mbist_status;
+  logic                                  mbist_start_ignored;
   // The control unit follows done alone, which the engine holds until the
   // next start.
   /* verilator lint_off UNUSEDSIGNAL */
@@ -615,7 +616,8 @@
     .bank_fail(bank_mbist_fail),
     .top_done(engine_done),
     .top_fail(engine_fail),
-    .status(mbist_status)
+    .status(mbist_status),
+    .start_ignored(mbist_start_ignored)
   );
 
   // Counters
@@ -654,6 +656,7 @@
     .clk(clk),
     .core_reset(core_reset),
     .mbist_status(mbist_status),
+    .start_ignored(mbist_start_ignored),
     .dispatched_count(dispatched_count),
     .retired_count(retired_count),
     .flush_count(flush_count),
diff -ruN a/rtl/rob_ahb.sv b/rtl/rob_ahb.sv
--- a/rtl/rob_ahb.sv
+++ b/rtl/rob_ahb.sv
@@ -32,6 +32,7 @@
   input  logic        clk,
   input  logic        core_reset,
   input  logic [15:0] mbist_status,
+  input  logic        start_ignored,
   input  logic [31:0] dispatched_count,
   input  logic [31:0] retired_count,
   input  logic [31:0] flush_count,
@@ -230,7 +231,7 @@
 
   always_comb begin
     case (request_word)
-      MBIST_STATUS_WORD: core_read_value = {16'b0, mbist_status};
+      MBIST_STATUS_WORD: core_read_value = {15'b0, start_ignored, mbist_status};
       DISPATCHED_WORD: core_read_value = dispatched_count;
       RETIRED_WORD: core_read_value = retired_count;
       FLUSHES_WORD: core_read_value = flush_count;
diff -ruN a/rtl/rob_mbist_control.sv b/rtl/rob_mbist_control.sv
--- a/rtl/rob_mbist_control.sv
+++ b/rtl/rob_mbist_control.sv
@@ -26,7 +26,8 @@
   input  logic                           top_done,
   input  logic [1:0]                     top_fail,
 
-  output logic [15:0]                    status
+  output logic [15:0]                    status,
+  output logic                           start_ignored
 );
 
   localparam int ENGINES = CLUSTERS + 1;
@@ -89,6 +90,15 @@
   // Start
   assign accept = (ahb_request || tap_start) && ring_empty && !flush_active && !busy;
 
+  // Start ignored
+  always_ff @(posedge clk) begin
+    if (reset || accept) begin
+      start_ignored <= 1'b0;
+    end else if (ahb_request || tap_start) begin
+      start_ignored <= 1'b1;
+    end
+  end
+
   // An engine counts as finished only after its done has been seen low, so a
   // done held from the previous run is not taken for this one.
   always_ff @(posedge clk) begin
diff -ruN a/rtl/rob_pkg.sv b/rtl/rob_pkg.sv
--- a/rtl/rob_pkg.sv
+++ b/rtl/rob_pkg.sv
@@ -43,8 +43,8 @@
   localparam int SRAMS = 10;
 
   // Identification
-  localparam logic [31:0] IDCODE = 32'h14D5_2001;
+  localparam logic [31:0] IDCODE = 32'h24D5_2001;
   localparam logic [15:0] AHB_ID_TAG = 16'h524F;
-  localparam logic [7:0] VERSION = 8'h01;
+  localparam logic [7:0] VERSION = 8'h02;
 
 endpackage
diff -ruN a/rtl/rob_ring.sv b/rtl/rob_ring.sv
--- a/rtl/rob_ring.sv
+++ b/rtl/rob_ring.sv
@@ -54,6 +54,7 @@
   logic                  ready_next;
   logic [PC_BITS-1:0]    entry_pc;
   logic                  draw;
+  logic                  mbist_busy_last;
 
   assign draw = dispatch_valid && dispatch_ready;
 
@@ -62,9 +63,11 @@
     if (reset) begin
       mask_write_valid <= 1'b0;
       stall <= 1'b0;
+      mbist_busy_last <= 1'b0;
     end else begin
       mask_write_valid <= draw;
-      stall <= dispatch_valid && !dispatch_ready;
+      stall <= dispatch_valid && !dispatch_ready && !mbist_busy && !mbist_busy_last;
+      mbist_busy_last <= mbist_busy;
     end
     mask_write_group <= dispatch_group;
     mask_write_mask <= dispatch_mask;
diff -ruN a/scripts/mbist_status_monitor.sv b/scripts/mbist_status_monitor.sv
--- a/scripts/mbist_status_monitor.sv
+++ b/scripts/mbist_status_monitor.sv
@@ -40,7 +40,8 @@
     if (!hresetn) data_phase = 1'b0;
     else if (data_phase && hreadyout === 1'b1) begin
       if (!data_write && data_address == REG_MBIST_STATUS && hresp === 1'b0)
-        $display("STATUS cycle %0d: AHB reads %04h (%s)", cycle, hrdata[15:0], decoded(hrdata[15:0]));
+        $display("STATUS cycle %0d: AHB reads %05h (%s%s)", cycle, hrdata[16:0], decoded(hrdata[15:0]),
+                 hrdata[16] === 1'b1 ? ", a start was ignored" : "");
       data_phase = 1'b0;
     end
     if (hresetn && hsel === 1'b1 && htrans === 2'b10 && hreadyout === 1'b1) begin
diff -ruN a/scripts/tap_final_tb.sv b/scripts/tap_final_tb.sv
--- a/scripts/tap_final_tb.sv
+++ b/scripts/tap_final_tb.sv
@@ -20,11 +20,13 @@
   import rob_pkg::*;
 
   // Values of the interface page
-  localparam logic [31:0] EXPECTED_IDCODE = 32'h14D5_2001;
+  localparam logic [31:0] EXPECTED_IDCODE = 32'h24D5_2001;
+  localparam logic [31:0] EXPECTED_ID = 32'h524F_0280;
   localparam logic [3:0] EXPECTED_IR_CAPTURE = 4'b0001;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST_START = 4'b1000;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
+  localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_COMMAND = 12'h008;
   localparam logic [11:0] REG_MBIST_STATUS = 12'h00C;
   localparam int SRAM_COUNT = 10;
@@ -269,6 +271,9 @@
     check(value === EXPECTED_IDCODE, "trst_n reset",
           $sformatf("data register scan without an instruction scan reads %08h, expected %08h", value, EXPECTED_IDCODE));
 
+    ahb_transfer(REG_ID, 1'b0, '0, value, error);
+    check(!error && value === EXPECTED_ID, "ID over AHB", $sformatf("%08h, expected %08h", value, EXPECTED_ID));
+
     // Instruction capture and BYPASS on every code without a data register of its own
     load_instruction(4'b1111, captured);
     check(captured === EXPECTED_IR_CAPTURE, "instruction capture",
@@ -343,6 +348,20 @@
     tap_status(status);
     check(status === 16'h0006, "MBIST_STATUS through the TAP after the AHB run", $sformatf("%04h", status));
 
+    // An AHB start while a TAP run is busy is refused and sets bit 16, which the TAP does not show
+    load_instruction(IR_MBIST_START, captured);
+    tap_scan(1'b0, 1, 32'h1, out);
+    repeat (40) @(posedge clk);
+    ahb_transfer(REG_COMMAND, 1'b1, 32'h1, out, error);
+    ahb_transfer(REG_MBIST_STATUS, 1'b0, '0, value, error);
+    check(!error && value === 32'h0001_0009, "AHB start while busy",
+          $sformatf("AHB reads %08h, expected 00010009 (busy, source TAP, start ignored)", value));
+    repeat (1200) @(posedge clk);
+    tap_status(status);
+    ahb_transfer(REG_MBIST_STATUS, 1'b0, '0, value, error);
+    check(status === 16'h000E && !error && value === 32'h0001_000E, "start ignored after the run",
+          $sformatf("TAP reads %04h and AHB %08h, expected 000e and 0001000e", status, value));
+
     check(capture_mismatches == 0, "instruction capture on every instruction scan",
           $sformatf("%0d of %0d scans shifted out %b", instruction_scans - capture_mismatches, instruction_scans,
                     EXPECTED_IR_CAPTURE));
diff -ruN a/scripts/test_description.py b/scripts/test_description.py
--- a/scripts/test_description.py
+++ b/scripts/test_description.py
@@ -447,6 +447,11 @@
     return fields, bit
 
 
+AHB_ONLY_MEANINGS = {
+    "start_ignored": "AHB only: a start request was refused since the last start taken or core reset",
+}
+
+
 def mbist_facts(control_path, engine_path, ahb_path, top_path, bank_path, package):
     control = open(control_path).read()
     widths = {}
@@ -469,6 +474,17 @@
                  for match in re.finditer(r"localparam\s+logic\s*\[[^\]]+\]\s+(\w+)_WORD\s*=\s*([^;]+);", ahb)}
     command_bit = int(re.search(r"mbist_command\s*<=\s*request_command\[(\d+)\]", ahb).group(1))
 
+    # Fields that the AHB word of MBIST_STATUS holds besides the status that the TAP shares
+    ahb_widths = {match.group(2): match.group(1)
+                  for match in re.finditer(r"logic\s*((?:\[[^\]]+\]\s*)*)(\w+)\s*[;,)]", ahb)}
+    ahb_word = re.search(r"MBIST_STATUS_WORD\s*:\s*core_read_value\s*=\s*(\{[^;]+\});", ahb).group(1)
+    ahb_fields, _ = concatenation_fields(ahb_word, ahb_widths, package)
+    if ahb_fields.pop("mbist_status", None) != (width - 1, 0):
+        raise DescriptionError(f"the AHB word of MBIST_STATUS in {ahb_path} does not hold the status in bits {width - 1}:0")
+    unknown = sorted(set(ahb_fields) - set(AHB_ONLY_MEANINGS))
+    if unknown:
+        raise DescriptionError(f"AHB-only MBIST_STATUS fields without a meaning here: {', '.join(unknown)}")
+
     # SRAM numbering of the fail bits: the partitions' two each, then the top engine's two
     def engine_srams(path, engine_name):
         text = open(path).read()
@@ -497,6 +513,7 @@
     return {
         "status_bits": {name: list(bits) for name, bits in fields.items()},
         "status_width": width,
+        "ahb_only_bits": {name: list(bits) for name, bits in ahb_fields.items()},
         "source": "0 for a run started over AHB, 1 for one started from the TAP",
         "accept": accept,
         "elements": elements,
@@ -654,6 +671,8 @@
             [field("pass"), "pass", "no SRAM failed, valid with done"],
             [field("source"), "source", mbist["source"]],
             [field("fail"), "fail", "one bit per SRAM, numbered below"]]
+    for name, (msb, lsb) in sorted(mbist["ahb_only_bits"].items(), key=lambda item: item[1][1]):
+        rows.append([f"[{msb}:{lsb}]" if msb != lsb else f"[{lsb}]", name.replace("_", " "), AHB_ONLY_MEANINGS[name]])
     lines += table(["bits", "field", "meaning"], rows)
     lsb = bits["fail"][1]
     rows = [[f"[{lsb + index}]", literal(name)] for index, name in enumerate(mbist["fail_srams"])]
diff -ruN a/scripts/xcheck_reset.sv b/scripts/xcheck_reset.sv
--- a/scripts/xcheck_reset.sv
+++ b/scripts/xcheck_reset.sv
@@ -1,4 +1,5 @@
-// Four-state reset check: no control output of moorea_rob or its partitions is unknown after reset
+// Four-state reset check: no control output of moorea_rob or its partitions is unknown after reset, and
+// MBIST_STATUS reads known over AHB, start-ignored flag clear
 `timescale 1ps/1ps
 
 `define CLUSTER_SIGNALS(N) \
@@ -126,8 +127,27 @@
     end
   endtask
 
+  // One AHB read, with hreadyout sampled on the falling edge of hclk
+  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
+    @(posedge hclk);
+    #200;
+    hsel = 1'b1;
+    htrans = 2'b10;
+    haddr = address;
+    @(posedge hclk);
+    #200;
+    hsel = 1'b0;
+    htrans = 2'b00;
+    for (int waited = 0; waited < 40; waited++) begin
+      @(negedge hclk);
+      if (hreadyout === 1'b1) break;
+    end
+    data = hrdata;
+  endtask
+
   // Reset, then idle cycles with every check on the falling edge of clk
   initial begin
+    logic [31:0] status;
     #RESET_PS;
     rst_n = 1'b1;
     hresetn = 1'b1;
@@ -137,8 +157,14 @@
       @(negedge clk);
       check_controls(cycle);
     end
+    ahb_read(12'h00C, status);
+    if ($isunknown(status) || status !== 32'h0 || hresp !== 1'b0) begin
+      unknown_count++;
+      $error("MBIST_STATUS reads %h with hresp %b after reset, expected 0 with OKAY", status, hresp);
+    end
     if (unknown_count == 0) begin
-      $display("XCHECK PASS: %0d control outputs known in each of %0d cycles after reset", 18 + 14 * CLUSTERS, CHECKED_CYCLES);
+      $display("XCHECK PASS: %0d control outputs known in each of %0d cycles after reset, MBIST_STATUS reads 0",
+               18 + 14 * CLUSTERS, CHECKED_CYCLES);
     end else begin
       $error("XCHECK FAIL: %0d unknown control values after reset", unknown_count);
     end
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -32,10 +32,26 @@
   simulator)
 * AHB responses (OKAY, the two-cycle ERROR, at most 12 wait states), and
   ``tdo`` at 0 outside the shift states
+* ``STALLS`` against its own count, which leaves out the cycles from the fall
+  of ``dispatch_ready`` with the ring empty and no flush (a taken MBIST
+  start) until it rises again
+
+This copy of the bench checks revision 2 of the top: ``ID`` and ``IDCODE``
+with version 2, and the start-ignored flag in bit 16 of ``MBIST_STATUS``,
+which the cases set wherever they make a start request that must be
+refused.
 
 Runs
 ----
 
+Both sources in one cycle are reached from the ports. Each request crosses
+into ``clk`` through a synchronizer, so the bench places each start half a
+``clk`` cycle from a ``clk`` edge, where the synchronizer takes it on a known
+edge, measures each source's delay to the fall of ``dispatch_ready`` in a run
+of its own, and then moves the AHB start from two cycles ahead of the TAP's to
+two cycles behind it. Only the trial in which both arrive in one cycle leaves
+the flag clear.
+
 Generated traffic gives every writeback a random port, so that each slot of
 each group meets every port over a run.
 
@@ -69,7 +85,8 @@
      - 5
    * - ``reset_tap``
      - ``trst_n`` in mid-shift and with ``tck`` stopped, then IDCODE at once;
-       a TAP MBIST start followed by ``rst_n`` with ``tck`` stopped, and a
+       a TAP MBIST start refused with a group in the ring (the flag sets)
+       followed by ``rst_n`` with ``tck`` stopped (the flag clears), and a
        start made during ``rst_n``, neither of which may start a run
      - 5, D
    * - ``backpressure``
@@ -102,12 +119,18 @@
        Pause-IR, MBIST status, TAP use during traffic
      -
    * - ``mbist_tap``
-     - a TAP start, status during and after the run from both views, a start
-       while busy ignored, traffic afterwards
+     - a TAP start, status during and after the run from both views, a TAP
+       start and then an AHB start refused while busy, each setting the flag
+       and the start taken between them clearing it, ``STALLS`` around a run
+       with ``dispatch_valid`` raised in the run's first cycle and full rings
+       stalling before and after it, traffic afterwards
      -
    * - ``mbist_ahb``
      - an AHB start during traffic is ignored, an AHB start, TAP and AHB
-       starts in one window give one run
+       starts in one window give one run; the flag cleared by core reset,
+       AHB and TAP starts refused during a flush, both sources in one cycle
+       taken and refused, and AHB reads swept across the cycle in which the
+       flag sets
      - 6
    * - ``scatter``
      - 1,024 groups in which one slot of one cluster completes five groups
diff -ruN a/tb/moorea_rob_tb.sv b/tb/moorea_rob_tb.sv
--- a/tb/moorea_rob_tb.sv
+++ b/tb/moorea_rob_tb.sv
@@ -33,6 +33,11 @@
   localparam logic [11:0] REG_WALKED = 12'h01C;
   localparam logic [11:0] REG_STALLS = 12'h020;
 
+  // Identification of revision 2
+  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [31:0] REVISION_IDCODE = 32'h24D5_2001;
+  localparam logic [31:0] ID_VALUE = {16'h524F, REVISION, 8'(DEPTH)};
+
   // TAP instructions
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST_START = 4'b1000;
@@ -303,6 +308,18 @@
   bit mbist_active = 1'b0;
   bit previous_write_ready = 1'b1;
 
+  // Cycles in which an MBIST run holds dispatch_ready low, from its fall with the ring empty and no flush
+  // until it rises; STALLS leaves them out
+  bit mbist_holds_ready = 1'b0;
+  bit previous_dispatch_ready = 1'b0;
+  int ready_holds = 0;
+  real hold_start_time = 0.0;
+  bit valid_at_hold_start = 1'b0;
+  int held_stalls = 0;
+
+  // The start-ignored flag (MBIST_STATUS bit 16) as the cases expect it; -1 where either value may show
+  int start_ignored = 0;
+
   // Case logs
   bit logging = 1'b0;
   int log_base = 0;
@@ -619,7 +636,16 @@
   task automatic monitor_dispatch();
     int group = int'(dispatch_group);
     bit pending_walk = 1'b0;
-    if (dispatch_valid && dispatch_ready !== 1'b1 && counting && !core_held()) stalls_count++;
+    if (dispatch_ready === 1'b1 || core_settling()) mbist_holds_ready = 1'b0;
+    else if (previous_dispatch_ready && ring.size() == 0 && !flush_window) begin
+      mbist_holds_ready = 1'b1;
+      ready_holds++;
+      hold_start_time = $realtime - clk_period / 2.0;
+      valid_at_hold_start = dispatch_valid;
+    end
+    previous_dispatch_ready = dispatch_ready === 1'b1;
+    if (dispatch_valid && dispatch_ready !== 1'b1 && mbist_holds_ready) held_stalls++;
+    if (dispatch_valid && dispatch_ready !== 1'b1 && counting && !core_held() && !mbist_holds_ready) stalls_count++;
 
     if (dispatch_ready === 1'b1) begin
       if (core_held()) fail("dispatch_ready during core reset");
@@ -776,6 +802,7 @@
   bit write_busy [CLUSTERS];
   bit writeback_busy = 1'b0;
   bit stale_writebacks = 1'b0;
+  bit draw_after_start = 1'b0;
   logic [31:0] group_requests [$];
   int generated = 0;
 
@@ -821,6 +848,15 @@
     gap = -1;
     forever begin
       drive_cycle();
+
+      // Held back until a taken MBIST start has dropped dispatch_ready, then raised in that same cycle
+      if (draw_after_start) begin
+        if (dispatch_ready === 1'b1 || draw_queue.size() == 0) begin
+          dispatch_valid = 1'b0;
+          continue;
+        end
+        draw_after_start = 1'b0;
+      end
       if (draw_busy && dispatch_fired && draw_queue.size() != 0) begin
         void'(draw_queue.pop_front());
         draw_busy = 1'b0;
@@ -1239,7 +1275,7 @@
   task automatic tap_expect_idcode();
     logic [31:0] value;
     tap_shift(1'b0, 32, 32'h0, value);
-    if (value !== IDCODE) fail($sformatf("IDCODE reads %08h, expected %08h", value, IDCODE));
+    if (value !== REVISION_IDCODE) fail($sformatf("IDCODE reads %08h, expected %08h", value, REVISION_IDCODE));
   endtask
 
   task automatic tap_status(output logic [15:0] status);
@@ -1522,6 +1558,7 @@
     @(posedge clk);
     #(clk_period * 0.37);
     rst_n = 1'b0;
+    start_ignored = 0;
     drop_stimulus();
     repeat (cycles) @(posedge clk);
     #(clk_period * 0.61);
@@ -1629,7 +1666,7 @@
         wait_cycles(20);
         ahb_access(REG_DISPATCHED, 1'b0, '0, 3'd2, data, error);
         if (!error) fail("counter read during core reset answered OKAY");
-        ahb_expect(REG_ID, {AHB_ID_TAG, VERSION, 8'(DEPTH)}, "ID during core reset");
+        ahb_expect(REG_ID, ID_VALUE, "ID during core reset");
       end
     join
     start_traffic();
@@ -1664,7 +1701,7 @@
 
     // The address phase goes out in the third hclk cycle after hresetn rises
     repeat (2) @(posedge hclk);
-    ahb_expect(REG_ID, {AHB_ID_TAG, VERSION, 8'(DEPTH)}, "ID first after hresetn");
+    ahb_expect(REG_ID, ID_VALUE, "ID first after hresetn");
     ahb_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after hresetn");
     ahb_expect(REG_CONTROL, 32'h1, "CONTROL after hresetn");
     ahb_read(REG_DISPATCHED, data);
@@ -1734,6 +1771,8 @@
     tap_mbist_start();
     tck_running = 1'b0;
     wait_cycles(30);
+    start_ignored = 1;
+    ahb_expect(REG_MBIST_STATUS, 32'h0001_0000, "MBIST_STATUS after a TAP start with a group in the ring");
     step("rst_n pulse");
     core_reset_pulse(10);
     wait_cycles(3000);
@@ -1985,7 +2024,7 @@
   task automatic run_ahb();
     logic [31:0] data;
     bit error;
-    ahb_expect(REG_ID, {AHB_ID_TAG, VERSION, 8'(DEPTH)}, "ID");
+    ahb_expect(REG_ID, ID_VALUE, "ID");
     ahb_expect(REG_CONTROL, 32'h1, "CONTROL reset value");
     ahb_expect(REG_COMMAND, 32'h0, "COMMAND");
     ahb_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS before a run");
@@ -1994,8 +2033,8 @@
     ahb_write(12'h024, 32'hFFFF_FFFF);
     ahb_expect(12'h024, 32'h0, "undefined 0x024 after a write");
     ahb_write(REG_ID, 32'h0);
-    ahb_expect(REG_ID, {AHB_ID_TAG, VERSION, 8'(DEPTH)}, "ID after a write");
-    ahb_expect(REG_ID + 12'h3, {AHB_ID_TAG, VERSION, 8'(DEPTH)}, "ID at a byte offset");
+    ahb_expect(REG_ID, ID_VALUE, "ID after a write");
+    ahb_expect(REG_ID + 12'h3, ID_VALUE, "ID at a byte offset");
     ahb_expect(REG_CONTROL + 12'h2, 32'h1, "CONTROL at a byte offset");
     ahb_write(REG_MBIST_STATUS, 32'hFFFF_FFFF);
     ahb_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after a write");
@@ -2073,7 +2112,7 @@
     if ({scanned[11:10], scanned[5:4]} !== 4'b0001)
       fail($sformatf("instruction register captured %b through Pause-IR", {scanned[11:10], scanned[5:4]}));
     tap_walk(41, 64'hc000240001, '0, scanned);
-    if ({scanned[38:23], scanned[18:3]} !== IDCODE)
+    if ({scanned[38:23], scanned[18:3]} !== REVISION_IDCODE)
       fail($sformatf("IDCODE through Pause-DR reads %08h", {scanned[38:23], scanned[18:3]}));
     tap_walk(14, 64'h1af5, '0, scanned);
     tap_expect_idcode();
@@ -2098,8 +2137,9 @@
     end
     if (mbist_runs == runs_before) fail("MBIST did not start");
     ahb_read(REG_MBIST_STATUS, status);
-    if (status[31:4] !== '0 || status[2:0] !== 3'b001 || (source >= 0 && status[3] !== 1'(source)))
-      fail($sformatf("MBIST_STATUS %08h during a run", status));
+    if (status[31:17] !== '0 || status[15:4] !== '0 || status[2:0] !== 3'b001 ||
+        (source >= 0 && status[3] !== 1'(source)) || (start_ignored >= 0 && status[16] !== 1'(start_ignored)))
+      fail($sformatf("MBIST_STATUS %08h during a run, start ignored expected %0d", status, start_ignored));
     waited = 0;
     while (mbist_active && waited < 20000) begin
       drive_cycle();
@@ -2113,9 +2153,14 @@
     return {2'b00, 10'b0, source, 1'b1, 1'b1, 1'b0};
   endfunction
 
+  // The AHB word of MBIST_STATUS: the status with the start-ignored flag in bit 16
+  function automatic logic [31:0] status_word(input logic [15:0] status);
+    return {15'b0, start_ignored == 1, status};
+  endfunction
+
   task automatic check_mbist_views(input logic [15:0] expected, input bit through_tap);
     logic [15:0] status;
-    ahb_expect(REG_MBIST_STATUS, {16'b0, expected}, "MBIST_STATUS");
+    ahb_expect(REG_MBIST_STATUS, status_word(expected), "MBIST_STATUS");
     if (through_tap) begin
       tap_status(status);
       if (status !== expected) fail($sformatf("TAP MBIST_STATUS %04h, expected %04h", status, expected));
@@ -2135,20 +2180,43 @@
     check_mbist_views(mbist_passed(1'b1), 1'b1);
     mbist_permitted = 1'b0;
 
-    // A start while busy is ignored
+    // A start while busy is ignored, from the TAP and then from AHB. Each refusal sets the flag, and the
+    // start taken between them clears it.
+    step("TAP start while busy");
     mbist_permitted = 1'b1;
     runs = mbist_runs;
     tap_mbist_start();
     while (mbist_runs == runs) drive_cycle();
+    ahb_expect(REG_MBIST_STATUS, 32'h0000_0009, "MBIST_STATUS of a TAP run");
     wait_cycles(100);
     tap_mbist_start();
-    ahb_write(REG_COMMAND, 32'h1);
+    wait_cycles(8);
+    start_ignored = 1;
+    ahb_expect(REG_MBIST_STATUS, 32'h0001_0009, "MBIST_STATUS after a TAP start while busy");
     wait_mbist(runs, 1);
     wait_cycles(200);
-    if (mbist_runs != runs + 1) fail("a start while MBIST was busy began another run");
+    if (mbist_runs != runs + 1) fail("a TAP start while MBIST was busy began another run");
     check_mbist_views(mbist_passed(1'b1), 1'b1);
+
+    step("AHB start while busy");
+    runs = mbist_runs;
+    ahb_write(REG_COMMAND, 32'h1);
+    while (mbist_runs == runs) drive_cycle();
+    start_ignored = 0;
+    ahb_expect(REG_MBIST_STATUS, 32'h0000_0001, "MBIST_STATUS of an AHB run after a refused start");
+    wait_cycles(100);
+    ahb_write(REG_COMMAND, 32'h1);
+    start_ignored = 1;
+    ahb_expect(REG_MBIST_STATUS, 32'h0001_0001, "MBIST_STATUS after an AHB start while busy");
+    tap_mbist_start();
+    wait_mbist(runs, 0);
+    wait_cycles(200);
+    if (mbist_runs != runs + 1) fail("a start while MBIST was busy began another run");
+    check_mbist_views(mbist_passed(1'b0), 1'b1);
     mbist_permitted = 1'b0;
 
+    stalls_around_mbist();
+
     // Traffic after the run sees clean flags
     start_traffic();
     random_traffic(200, 30);
@@ -2170,16 +2238,19 @@
     wait_cycles(100);
     settle(8000);
     if (mbist_runs != 0) fail("AHB start during traffic began an MBIST run");
-    ahb_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after a refused start");
+    start_ignored = 1;
+    ahb_expect(REG_MBIST_STATUS, 32'h0001_0000, "MBIST_STATUS after a refused start");
 
-    // AHB start
+    // AHB start, which clears the flag
     mbist_permitted = 1'b1;
     runs = mbist_runs;
     ahb_write(REG_COMMAND, 32'h1);
+    start_ignored = 0;
     wait_mbist(runs, 0);
     check_mbist_views(mbist_passed(1'b0), 1'b1);
 
-    // TAP and AHB starts in the same window start one run
+    // TAP and AHB starts in the same window start one run, and the later one is refused
+    start_ignored = -1;
     runs = mbist_runs;
     fork
       tap_mbist_start();
@@ -2193,9 +2264,19 @@
     if (mbist_runs != runs + 1) fail($sformatf("TAP and AHB starts gave %0d runs", mbist_runs - runs));
     tap_status(status);
     if (status[2:0] !== 3'b110 || status[15:4] !== '0) fail($sformatf("TAP MBIST_STATUS %04h after a joint start", status));
-    ahb_expect(REG_MBIST_STATUS, {16'b0, status}, "MBIST_STATUS against the TAP view");
+    start_ignored = 1;
+    ahb_expect(REG_MBIST_STATUS, status_word(status), "MBIST_STATUS against the TAP view");
     mbist_permitted = 1'b0;
 
+    // The flag after a core reset, starts refused during a flush, both sources in one cycle, and reads
+    // around the cycle in which the flag sets
+    core_reset_clears_flag();
+    start_during_flush(1'b0);
+    core_reset_clears_flag();
+    start_during_flush(1'b1);
+    joint_starts();
+    flag_read_sweep();
+
     start_traffic();
     random_traffic(200, 30);
     settle(8000);
@@ -2325,6 +2406,239 @@
     mbist_permitted = 1'b0;
   endtask
 
+  // Start-ignored flag and STALLS around MBIST runs
+
+  // STALLS across an MBIST run. A start is taken only with the ring empty and no flush, where nothing else holds
+  // dispatch_ready low, so the nearest stalls lie before the ring drains and after it fills again. Here
+  // dispatch_valid rises in the first cycle that the run holds dispatch_ready low and stays high until the
+  // first draw after the run, and none of those cycles may count.
+  task automatic stalls_around_mbist();
+    int drawn;
+    int stalls_before;
+    int runs;
+    step("STALLS around an MBIST run");
+    settle(4000);
+    clear_counters();
+
+    // A full ring with dispatch_valid held high, then drained
+    start_traffic();
+    scatter_index = 0;
+    for (int index = 0; index < DEPTH + 4; index++) scatter_group(4'b0001, 2'b01, drawn);
+    while (serial_count - serial_base < DEPTH && cycle < 200000) drive_cycle();
+    wait_cycles(30);
+    for (int index = 0; index < DEPTH + 4; index++) writeback_queue.push_back(writeback_op(index, 0, 0, 0, 1'b0, 0, 1'b0));
+    settle(4000);
+    stalls_before = stalls_count;
+    if (stalls_before < 30) fail($sformatf("only %0d stall cycles before the run", stalls_before));
+    ahb_expect(REG_STALLS, stalls_before, "STALLS before the run");
+
+    // The run, with the next groups waiting for it
+    mbist_permitted = 1'b1;
+    held_stalls = 0;
+    draw_after_start = 1'b1;
+    start_traffic();
+    scatter_index = 0;
+    for (int index = 0; index < DEPTH + 4; index++) scatter_group(4'b0001, 2'b01, drawn);
+    wait_cycles(4);
+    runs = mbist_runs;
+    ahb_write(REG_COMMAND, 32'h1);
+    start_ignored = 0;
+    wait_mbist(runs, 0);
+    if (!valid_at_hold_start) fail("dispatch_valid was low in the first cycle of the run");
+    if (held_stalls < 6 * 128) fail($sformatf("dispatch_valid high against the run for %0d cycles only", held_stalls));
+    if (stalls_count != stalls_before) fail($sformatf("the bench counted %0d stalls in the run", stalls_count - stalls_before));
+    ahb_expect(REG_STALLS, stalls_before, "STALLS after the run");
+    mbist_permitted = 1'b0;
+    step($sformatf("%0d cycles with dispatch_valid high held by the run, none counted", held_stalls));
+
+    // The ring fills again behind the run and stalls, then drains
+    while (serial_count - serial_base < DEPTH && cycle < 200000) drive_cycle();
+    wait_cycles(30);
+    for (int index = 0; index < DEPTH + 4; index++) writeback_queue.push_back(writeback_op(index, 0, 0, 0, 1'b0, 0, 1'b0));
+    settle(4000);
+    if (stalls_count - stalls_before < 30) fail($sformatf("only %0d stall cycles after the run", stalls_count - stalls_before));
+    check_counters(1'b1);
+  endtask
+
+  task automatic core_reset_clears_flag();
+    step("core reset clears the flag");
+    core_reset_pulse(10);
+    first_core_cycle();
+    settle(2000);
+    ahb_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after core reset");
+  endtask
+
+  // Walks the TAP from Run-Test/Idle into Update-DR of MBIST_START with a 1 shifted in, and stops tck there.
+  // The first rising edge of tck once it runs again leaves Update-DR and raises the start request.
+  task automatic tap_park_start();
+    logic [63:0] unused;
+    tap_instruction(IR_MBIST_START);
+    tap_walk(5, 64'b11001, 64'b01000, unused);
+    tck_running = 1'b0;
+    @(negedge tck);
+    tms = 1'b0;
+  endtask
+
+  // A start request from AHB or the TAP while a flush walks a ring of 120 groups. The ring is empty after the
+  // flush, so a request that came late would start a run.
+  task automatic start_during_flush(input bit through_tap);
+    int drawn;
+    int runs = mbist_runs;
+    step($sformatf("%s start during a flush", through_tap ? "TAP" : "AHB"));
+    if (through_tap) tap_park_start();
+    start_traffic();
+    scatter_index = 0;
+    for (int index = 0; index < 120; index++) scatter_group(4'b0001, 2'b01, drawn);
+    while (serial_count - serial_base < 120 && cycle < 200000) drive_cycle();
+    wait_cycles(4);
+    writeback_queue.push_back(writeback_op(0, 0, 0, 0, 1'b0, 0, 1'b1));
+    while (!flush_window && cycle < 200000) drive_cycle();
+    if (through_tap) begin
+      tck_running = 1'b1;
+      @(posedge tck);
+      wait_cycles(8);
+    end
+    else ahb_write(REG_COMMAND, 32'h1);
+    if (!flush_window) fail("the flush ended before the start request arrived");
+    start_ignored = 1;
+    settle(4000);
+    if (mbist_runs != runs) fail("a start during a flush began an MBIST run");
+    ahb_expect(REG_MBIST_STATUS, 32'h0001_0000, "MBIST_STATUS after a start during a flush");
+  endtask
+
+  // A data scan of MBIST_START with 1 from Run-Test/Idle, which leaves Update-DR on the tck edge at time at
+  task automatic tap_start_at(input real at);
+    logic [31:0] unused;
+    place_tck_edge(at - 5.0 * tck_period);
+    #(at - 5.0 * tck_period - $realtime - 0.75 * tck_period);
+    tap_shift(1'b0, 1, 32'h1, unused);
+  endtask
+
+  task automatic ahb_word_at(input real at, input logic [11:0] address, output logic [31:0] data);
+    place_hclk_edge(at);
+    #(at - $realtime - hclk_period / 2.0);
+    ahb_read(address, data);
+  endtask
+
+  // Whole clk cycles from a start placed half a cycle after a clk edge to the edge at which the run drops
+  // dispatch_ready
+  task automatic start_latency(input bit through_tap, output int cycles);
+    real at;
+    int holds = ready_holds;
+    int runs = mbist_runs;
+    @(posedge clk);
+    at = clk_rise + 220.5 * clk_cycle;
+    if (through_tap) tap_start_at(at);
+    else ahb_write_at(at, REG_COMMAND, 32'h1);
+    while (ready_holds == holds && cycle < 200000) drive_cycle();
+    cycles = $rtoi((hold_start_time - at) / clk_cycle);
+    start_ignored = 0;
+    sweep_wait_end(runs);
+    wait_cycles(20);
+  endtask
+
+  // A TAP start leaving Update-DR at time at and an AHB start on the hclk edge offset clk cycles later
+  task automatic joint_start_at(input real at, input int offset);
+    fork
+      tap_start_at(at);
+      ahb_write_at(at + offset * clk_cycle, REG_COMMAND, 32'h1);
+    join
+  endtask
+
+  // Both sources in one cycle. The requests cross into clk through synchronizers, so their cycles are set from
+  // the ports: each start is placed half a clk cycle from a clk edge, where its synchronizer takes it on a
+  // known edge, and a run from each source alone gives its delay to the edge at which dispatch_ready falls.
+  // Trials then move the AHB start from two cycles ahead of the TAP's to two cycles behind it. Only the
+  // trial in which both arrive in one cycle leaves the flag clear, and the AHB start owns that run. The same
+  // placement with a group in the ring refuses both in one cycle.
+  task automatic joint_starts();
+    int ahb_cycles;
+    int tap_cycles;
+    int runs;
+    real at;
+    int offsets [5] = '{-2, -1, 1, 2, 0};
+    logic [31:0] expected;
+    step("AHB and TAP starts in one cycle");
+    tap_instruction(IR_MBIST_START);
+    mbist_permitted = 1'b1;
+    start_latency(1'b0, ahb_cycles);
+    start_latency(1'b1, tap_cycles);
+    step($sformatf("dispatch_ready falls %0d cycles after an AHB start and %0d after a TAP start", ahb_cycles,
+                   tap_cycles));
+    foreach (offsets[trial]) begin
+      runs = mbist_runs;
+      @(posedge clk);
+      at = clk_rise + 220.5 * clk_cycle;
+      joint_start_at(at, tap_cycles - ahb_cycles - offsets[trial]);
+      sweep_wait_end(runs);
+      wait_cycles(300);
+      if (mbist_runs != runs + 1) fail($sformatf("starts %0d cycles apart gave %0d runs", offsets[trial], mbist_runs - runs));
+      if (offsets[trial] == 0) expected = 32'h0000_0006;
+      else if (offsets[trial] < 0) expected = 32'h0001_000E;
+      else expected = 32'h0001_0006;
+      ahb_expect(REG_MBIST_STATUS, expected, $sformatf("MBIST_STATUS with the AHB start %0d cycles after the TAP start",
+                                                       -offsets[trial]));
+    end
+    mbist_permitted = 1'b0;
+
+    step("AHB and TAP starts in one cycle with a group in the ring");
+    start_traffic();
+    push_group_without_writebacks(4'b0100, 2'b10);
+    wait_cycles(20);
+    runs = mbist_runs;
+    @(posedge clk);
+    at = clk_rise + 220.5 * clk_cycle;
+    joint_start_at(at, tap_cycles - ahb_cycles);
+    wait_cycles(300);
+    if (mbist_runs != runs) fail("starts in one cycle with a group in the ring began a run");
+    start_ignored = 1;
+    ahb_expect(REG_MBIST_STATUS, 32'h0001_0006, "MBIST_STATUS after both starts refused in one cycle");
+    core_reset_clears_flag();
+  endtask
+
+  // AHB reads launched a cycle apart around the edge at which a refused TAP start sets the flag. A read takes
+  // the register at one clk edge of its wait states, so each returns 0 or 0x10000, the values must not go back,
+  // and the window must hold both.
+  localparam int READ_TRIALS = 12;
+
+  task automatic flag_read_sweep();
+    int tap_cycles;
+    int first_set = READ_TRIALS;
+    real at;
+    logic [31:0] data;
+    string shown = "";
+    step("reads around the cycle in which the flag sets");
+    tap_instruction(IR_MBIST_START);
+    mbist_permitted = 1'b1;
+    start_latency(1'b1, tap_cycles);
+    mbist_permitted = 1'b0;
+    for (int trial = 0; trial < READ_TRIALS; trial++) begin
+      core_reset_pulse(10);
+      first_core_cycle();
+      start_traffic();
+      push_group_without_writebacks(4'b0001, 2'b01);
+      wait_cycles(20);
+      @(posedge clk);
+      at = clk_rise + 220.5 * clk_cycle;
+      fork
+        tap_start_at(at);
+        ahb_word_at(at + (tap_cycles - 12 + trial) * clk_cycle, REG_MBIST_STATUS, data);
+      join
+      shown = {shown, $sformatf(" %0h", data)};
+      if (data !== 32'h0 && data !== 32'h0001_0000)
+        fail($sformatf("MBIST_STATUS reads %08h in read trial %0d, 0 or 10000 expected", data, trial));
+      if (data === 32'h0001_0000 && first_set == READ_TRIALS) first_set = trial;
+      if (data === 32'h0 && first_set < READ_TRIALS) fail($sformatf("the flag read clear again in read trial %0d", trial));
+      wait_cycles(20);
+      start_ignored = 1;
+      ahb_expect(REG_MBIST_STATUS, 32'h0001_0000, "MBIST_STATUS after a read trial");
+    end
+    step($sformatf("reads%s", shown));
+    if (first_set < 1 || first_set > READ_TRIALS - 2)
+      fail($sformatf("the reads turn to the set flag at trial %0d, not inside the window", first_set));
+    core_reset_clears_flag();
+  endtask
+
 `ifdef SRAM_FAULTS
   // Fault runs
   // sram_faults plants one flipped bit in one SRAM instance, named here by a
