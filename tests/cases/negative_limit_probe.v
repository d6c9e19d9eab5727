// Probe netlist of the negative-limit checks: three scan flops on the same pins, each with its own set of checks in negative_limit_probe.sdf
module negative_limit_probe (clk, se, d, si, qn_pair, qn_alone, qn_full);
  input clk, se, d, si;
  output qn_pair, qn_alone, qn_full;
  SDFHx1_ASAP7_75t_R flop_pair (.QN(qn_pair), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx1_ASAP7_75t_R flop_alone (.QN(qn_alone), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx1_ASAP7_75t_R flop_full (.QN(qn_full), .D(d), .SE(se), .SI(si), .CLK(clk));
endmodule
