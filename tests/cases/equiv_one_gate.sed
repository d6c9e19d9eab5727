# One gate of the netlist changed: the first AND2 becomes an OR2 with the same pins
0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /
