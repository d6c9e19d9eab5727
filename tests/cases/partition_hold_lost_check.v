// Stand-in top for the partition hold stage's bad input: four partitions fed straight from the ports
module partition_hold_lost_check (clk, exception_ack_valid, core_reset, test_mode);
  input clk;
  input exception_ack_valid;
  input core_reset;
  input test_mode;

  rob_bank u_bank0 (.clk(clk), .exception_ack_valid(exception_ack_valid), .core_reset(core_reset), .test_mode(test_mode));
  rob_bank u_bank1 (.clk(clk), .exception_ack_valid(exception_ack_valid), .core_reset(core_reset), .test_mode(test_mode));
  rob_bank u_bank2 (.clk(clk), .exception_ack_valid(exception_ack_valid), .core_reset(core_reset), .test_mode(test_mode));
  rob_bank u_bank3 (.clk(clk), .exception_ack_valid(exception_ack_valid), .core_reset(core_reset), .test_mode(test_mode));
endmodule
