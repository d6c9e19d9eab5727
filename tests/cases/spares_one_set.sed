# Bad input of the spare check: the placed cells of set spare_01 taken out of the routed partition's DEF
/^ *- spare_01_[a-z0-9_]* [A-Za-z0-9_]*_ASAP7_75t_R /d
