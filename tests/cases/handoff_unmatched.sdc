# Constraints of moorea_rob with one port misspelled (dispatch_vaild), which names nothing
create_clock -name clk -period 1066.7 [get_ports clk]
set_input_delay -clock clk -max 430 [get_ports dispatch_valid]
set_input_delay -clock clk -max 430 [get_ports dispatch_vaild]
