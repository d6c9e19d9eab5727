# Bad input of the timed scan shift: the top's lockup latch before u_bank0's segment 0 gets its clock 3 ns late, so that it is still open at the next rising edge, and the segment's first flop gets its clock 4.5 ns late
/(INTERCONNECT [^ ]* scan_lockup_0_1\/CLK /s/ ([-0-9.:]*) ([-0-9.:]*))$/ (3000.000::3000.000) (3000.000::3000.000))/
/(INTERCONNECT [^ ]* u_bank0\/u_window\\\.window_exception\\\[7\\\]\\\$_SDFF_PP0_\/CLK /s/ ([-0-9.:]*) ([-0-9.:]*))$/ (4500.000::4500.000) (4500.000::4500.000))/
