# Bad input of the timed scan capture: the wire into the D pin of u_flush.hold_in[3] takes 1.1 ns at SS, longer than the core clock's period, so the flop captures its value from before the launch
/(INTERCONNECT [^ ]* u_flush\\\.hold_in\\\[3\\\]\\\$_DFF_P_\/D /s/ ([-0-9.:]*) ([-0-9.:]*))$/ (1100.000::1100.000) (1100.000::1100.000))/
