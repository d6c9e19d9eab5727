# Rectangular abstract of the routed top, which lef_outline.py then cuts to the L

read_db $::env(STAGE_DB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
