# Bad input of the spare check: input B of the NAND2 of set spare_03 taken off its tie net in the routed top's DEF
s/ ( spare_03_nand2 B )//
