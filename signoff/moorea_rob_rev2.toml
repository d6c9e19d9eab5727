# Revision 2 of the top moorea_rob at 937.5 MHz: release 1.4's routed top changed in metal only, with the
# partition of this grade and the power feeds of revision 1
include = ["signoff/moorea_rob.limits.toml", "signoff/parts/moorea_rob.toml", "signoff/parts/moorea_rob_rev2_extra_bench.toml"]
design = "designs/moorea_rob_rev2.json"
patience = 3

[files]
synth = "build/moorea_rob_rev2/synth/moorea_rob.v"
def = "build/moorea_rob_rev2/final/6_final.def"
gds = "build/moorea_rob_rev2/final/6_final.gds"

# Modes, with the grade's core clock period for the SDC
[[mode]]
name = "func"
sdc = ["constraints/moorea_rob.sdc"]
vars = { CLK_PERIOD_PS = "1066.7" }

[[mode]]
name = "shift"
sdc = ["constraints/moorea_rob.sdc"]
vars = { CLK_PERIOD_PS = "1066.7" }

[[mode]]
name = "capture"
sdc = ["constraints/moorea_rob.sdc"]
vars = { CLK_PERIOD_PS = "1066.7" }

[[mode]]
name = "mbist"
sdc = ["constraints/moorea_rob.sdc"]
vars = { CLK_PERIOD_PS = "1066.7" }

# Partition, hardened once and placed four times
[[macro]]
name = "rob_bank"
lef = "build/rob_bank/abstract/rob_bank.lef"
gds = "build/rob_bank/final/rob_bank.gds"
lib = { slow = "build/rob_bank/abstract/rob_bank_SS.lib", typical = "build/rob_bank/abstract/rob_bank_TT.lib", fast = "build/rob_bank/abstract/rob_bank_FF.lib" }

# Bumps on the M9 straps, each rail on a 50 um grid with the other rail half a pitch away both
# ways, inside the L only (the bump plan of flow/moorea_rob/outline.py)
[power]
# Each SRAM must count at no less than 3 mW in the drop analysis. The workload reads the PC and
# exception stores only at a flush, so their own power is about 1.3 mW; 3 mW is added to each.
macro_mw.fakeregfile_128x64 = 3.0
sources.VDD = [["M9", 25.0, 25.0], ["M9", 75.0, 25.0], ["M9", 125.0, 25.0], ["M9", 175.0, 25.0], ["M9", 25.0, 75.0], ["M9", 75.0, 75.0], ["M9", 125.0, 75.0], ["M9", 175.0, 75.0], ["M9", 25.0, 125.0], ["M9", 75.0, 125.0], ["M9", 25.0, 175.0], ["M9", 75.0, 175.0]]
sources.VSS = [["M9", 50.0, 50.0], ["M9", 100.0, 50.0], ["M9", 150.0, 50.0], ["M9", 200.0, 50.0], ["M9", 50.0, 100.0], ["M9", 100.0, 100.0], ["M9", 150.0, 100.0], ["M9", 200.0, 100.0], ["M9", 50.0, 150.0], ["M9", 100.0, 150.0], ["M9", 50.0, 200.0], ["M9", 100.0, 200.0]]

# Release 1.4's routed top of this grade, which revision 2 changes in metal only. The power straps
# on M8 and M9 and their vias stay as they are; the signal wires end on M7.
[frozen]
start = "build/moorea_rob/final/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]

# No cell is added, removed, moved or resized, and only the nets of the gate-level change are
# routed (eco/moorea_rob_rev2.tsv)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 34
