# Bad input of the SDF probe: flop_full loses its SI setup and hold entries without COND, so the SI check that acts while SE is high has no limit
/(INSTANCE flop_full)/,/^ )$/{/^    (\(SETUP\|HOLD\) (\(pos\|neg\)edge SI) (posedge CLK) /d}
