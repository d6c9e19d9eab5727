# The top's chain file with the last flop of chain 3 renamed, so that it no longer matches the netlist
s/"name": "scan_out_flop_3"/"name": "scan_out_flop_9"/
