# Bad input of the spare check: input C of the NAND3 of set spare_03 taken off its tie net in the routed top's DEF
s/ ( spare_03_nand3 C )//
