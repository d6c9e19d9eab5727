# Verilog netlist of a layout database, for the equivalence check and simulation

read_db $::env(STAGE_DB)
write_verilog $::env(NETLIST)
