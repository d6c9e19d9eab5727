// Behavioral model of the fakeregfile_128x64 1R1W register file macro
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  // A read and a write of one address on the same edge return the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] ^ planted(1'b1, raddr_in);
    end
  end

  // The write is taken at the rising edge of wclk and lands in the array at its falling
  // edge, so a read in the same cycle returns the old word even where the clock tree
  // brings rclk a few ps after wclk
  logic        write_pending;
  logic [6:0]  write_address;
  logic [63:0] write_word;

  always_ff @(posedge wclk) begin
    write_pending <= wen_in;
    if (wen_in) begin
      write_address <= waddr_in;
      write_word <= ((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)) ^ planted(1'b0, waddr_in);
    end
  end

  always_ff @(negedge wclk) begin
    if (write_pending) begin
      mem[write_address] <= write_word;
    end
  end

  // Testbench hooks
  // With SRAM_FAULTS defined, the bench's sram_faults package can flip one bit
  // of one word on either port of a chosen instance, and counts every access.
  // Without it, planted() is zero and the model is the plain macro.
`ifdef SRAM_FAULTS
  int number = -1;

  initial number = sram_faults::attach($sformatf("%m"));

  always @(posedge wclk) if (wen_in) sram_faults::count(number, 1'b0);
  always @(posedge rclk) if (ren_in) sram_faults::count(number, 1'b1);

  function automatic logic [63:0] planted(input logic read_port, input logic [6:0] address);
    return sram_faults::flipped(number, read_port, address);
  endfunction
`else
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [63:0] planted(input logic read_port, input logic [6:0] address);
    return '0;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */
`endif

endmodule
