`timescale 1ns/1ps
// Probe bench: SE falls +lead_ps before the capture edge, with D at +d and SI at its opposite
module negative_limit_probe_tb;
  logic clk = 1'b0;
  logic se = 1'b1;
  logic d, si;
  wire qn_pair, qn_alone, qn_full;
  int lead_ps, d_value;

  negative_limit_probe dut (.clk(clk), .se(se), .d(d), .si(si), .qn_pair(qn_pair), .qn_alone(qn_alone), .qn_full(qn_full));

  function automatic string taken(logic qn);
    if ($isunknown(qn)) return "QN unknown";
    return $sformatf("QN %b, %s", qn, qn === !d ? "D taken" : "SI kept");
  endfunction

  initial begin
    if (!$value$plusargs("lead_ps=%d", lead_ps) || !$value$plusargs("d=%d", d_value)) $fatal(1, "+lead_ps and +d are needed");
    d = d_value[0];
    si = !d;

    // Load edge with SE high at 0.5 ns, capture edge at 2 ns
    fork
      #0.5 clk = 1'b1;
      #1.0 clk = 1'b0;
      #(2.0 - lead_ps / 1000.0) se = 1'b0;
      #2.0 clk = 1'b1;
    join
    #0.2;
    $display("PROBE flop_pair %s", taken(qn_pair));
    $display("PROBE flop_alone %s", taken(qn_alone));
    $display("PROBE flop_full %s", taken(qn_full));
    $finish;
  end
endmodule
