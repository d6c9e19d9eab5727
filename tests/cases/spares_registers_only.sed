# Bad input of the spare check: every standard cell of the routed top's DEF taken out but the spare
# sets, the registers (whose names keep the RTL's, with $ or [) and the hold buffers, which leaves
# the sets over 2% of the cell area that remains
/^    - spare_/b
/^    - hold[0-9]* /b
/^    - [^ ]*[$[][^ ]* /b
/^    - [^ ]* [A-Za-z0-9]*_ASAP7_75t_\(R\|L\|SL\) /d
