// March C- engine for two 128x64 SRAMs
//
// The engine walks six March C- elements over all 128 words of both SRAMs in
// parallel, one address per cycle. A read-and-write element reads and writes
// the same address on one edge and gets the old word back, so each element
// takes 128 cycles. Read data is compared one cycle after the read edge and a
// mismatch sets the sticky fail bit of its SRAM.
module rob_mbist_engine (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic [1:0]  fail,
  output logic        bist_select,
  output logic        read_enable,
  output logic [6:0]  read_address,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  input  logic [63:0] read_data_0,
  input  logic [63:0] read_data_1
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [6:0] TOP_ADDRESS = 7'd127;

  logic       active;
  logic [2:0] element;
  logic [6:0] address;
  logic       write_bit;
  logic       read_expect;
  logic       check;
  logic       check_expect;
  logic       descending;
  logic       last_address;
  logic [2:0] next_element;
  logic       next_descending;
  logic [1:0] mismatch;

  // Element sequencing
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (address == 7'd0) : (address == TOP_ADDRESS);
  assign next_element = element + 3'd1;
  assign next_descending = (next_element == 3'd3) || (next_element == 3'd4);

  // Compare one cycle after the read edge
  assign mismatch[0] = read_data_0 != {64{check_expect}};
  assign mismatch[1] = read_data_1 != {64{check_expect}};

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 2'b00;
      active <= 1'b0;
      element <= 3'd0;
      address <= 7'd0;
      read_enable <= 1'b0;
      write_enable <= 1'b0;
      write_bit <= 1'b0;
      read_expect <= 1'b0;
      check <= 1'b0;
      check_expect <= 1'b0;
    end else begin
      check <= read_enable;
      check_expect <= read_expect;
      if (check) begin
        fail <= fail | mismatch;
      end

      if (start && !busy) begin
        busy <= 1'b1;
        done <= 1'b0;
        fail <= 2'b00;
        active <= 1'b1;
        element <= 3'd0;
        address <= 7'd0;
        read_enable <= 1'b0;
        write_enable <= 1'b1;
        write_bit <= 1'b0;
        read_expect <= 1'b0;
      end else if (active) begin
        if (!last_address) begin
          address <= descending ? address - 7'd1 : address + 7'd1;
        end else if (element == LAST_ELEMENT) begin
          active <= 1'b0;
          read_enable <= 1'b0;
          write_enable <= 1'b0;
        end else begin
          element <= next_element;
          address <= next_descending ? TOP_ADDRESS : 7'd0;
          read_enable <= 1'b1;
          write_enable <= next_element != LAST_ELEMENT;
          write_bit <= (next_element == 3'd1) || (next_element == 3'd3);
          read_expect <= (next_element == 3'd2) || (next_element == 3'd4);
        end
      end else if (busy && !read_enable && !check) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Both ports share one address
  assign bist_select = busy;
  assign read_address = address;
  assign write_address = address;
  assign write_data = {64{write_bit}};

endmodule
