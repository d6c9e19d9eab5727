# Bad input of the timed scan capture: the wire into the D pin of u_flush.hold_in[2], which takes a new value at the capture edge on layout H, takes 1.1 ns at SS, longer than the core clock's period, so the flop captures its value from before the launch
/(INTERCONNECT [^ ]* u_flush\\\.hold_in\\\[2\\\]\\\$_DFF_P_\/D /s/ ([-0-9.:]*) ([-0-9.:]*))$/ (1100.000::1100.000) (1100.000::1100.000))/
