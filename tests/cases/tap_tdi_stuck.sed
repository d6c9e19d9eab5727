# Bad input of the TAP simulation: the tdi port buffer of the top's final netlist reads 0
s/\.A(tdi)/.A(1'b0)/
