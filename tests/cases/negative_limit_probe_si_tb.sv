`timescale 1ns/1ps
// Probe bench of the SI checks: SI rises +si_lead_ps before the capture edge with SE at +se, and D falls +d_lead_ps before it (0: D stays high)
module negative_limit_probe_si_tb;
  logic clk = 1'b0;
  logic se, d, si;
  wire qn_pair, qn_alone, qn_full;
  int se_value, si_lead_ps, d_lead_ps;

  negative_limit_probe dut (.clk(clk), .se(se), .d(d), .si(si), .qn_pair(qn_pair), .qn_alone(qn_alone), .qn_full(qn_full));

  function automatic string taken(logic qn);
    if ($isunknown(qn)) return "QN unknown";
    if (se) return $sformatf("QN %b, %s", qn, qn === !si ? "SI taken" : "SI missed");
    return $sformatf("QN %b, %s", qn, qn === !d ? "D taken" : "D missed");
  endfunction

  initial begin
    if (!$value$plusargs("se=%d", se_value) || !$value$plusargs("si_lead_ps=%d", si_lead_ps)
        || !$value$plusargs("d_lead_ps=%d", d_lead_ps)) $fatal(1, "+se, +si_lead_ps and +d_lead_ps are needed");
    se = se_value[0];
    d = 1'b1;
    si = 1'b0;

    // Capture edge at 2 ns
    fork
      #(2.0 - si_lead_ps / 1000.0) si = 1'b1;
      if (d_lead_ps > 0) #(2.0 - d_lead_ps / 1000.0) d = 1'b0;
      #2.0 clk = 1'b1;
    join
    #0.2;
    $display("PROBE flop_pair %s", taken(qn_pair));
    $display("PROBE flop_alone %s", taken(qn_alone));
    $display("PROBE flop_full %s", taken(qn_full));
    $finish;
  end
endmodule
