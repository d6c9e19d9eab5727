// 128x64 1R1W SRAM with BIST port selection, shift hold-off and gated port clocks
module rob_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        bist_select,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        bist_read_enable,
  input  logic [6:0]  bist_read_address,
  input  logic        bist_write_enable,
  input  logic [6:0]  bist_write_address,
  input  logic [63:0] bist_write_data
);

  logic        macro_read_enable;
  logic        macro_write_enable;
  logic [6:0]  macro_read_address;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic        read_clock;
  logic        write_clock;

  // Port selection
  assign macro_read_address = bist_select ? bist_read_address : read_address;
  assign macro_write_address = bist_select ? bist_write_address : write_address;
  assign macro_write_data = bist_select ? bist_write_data : write_data;

  // Both enables are held off while scan_en is 1, because the gated clocks
  // pulse on every shift edge and would otherwise write shifted data.
  assign macro_read_enable = (bist_select ? bist_read_enable : read_enable) && !scan_en;
  assign macro_write_enable = (bist_select ? bist_write_enable : write_enable) && !scan_en;

  // Port clocks
  rob_clock_gate u_read_gate (
    .clk(clk),
    .enable(macro_read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  rob_clock_gate u_write_gate (
    .clk(clk),
    .enable(macro_write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clock),
    .wclk(write_clock),
    .ren_in(macro_read_enable),
    .wen_in(macro_write_enable),
    .raddr_in(macro_read_address),
    .waddr_in(macro_write_address),
    .wdata_in(macro_write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
