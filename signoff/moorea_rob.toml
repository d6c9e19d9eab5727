# Top moorea_rob: layout files, modes, partitions and power feeds
include = "signoff/moorea_rob.limits.toml"
design = "designs/moorea_rob.json"
patience = 3

# The top is placed so far; routed files replace these.
[files]
synth = "build/moorea_rob/synth/moorea_rob.v"
def = "build/moorea_rob/place/3_place.def"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/moorea_rob.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moorea_rob.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/moorea_rob.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/moorea_rob.sdc"]

# Drivers and loads of the neighbours, as the SDC sets them
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Scan ports move only in shift; in the other modes they take a nominal 300 ps each way
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Partition, hardened once and placed four times
[[macro]]
name = "rob_bank"
lef = "build/rob_bank/abstract/rob_bank.lef"
gds = "build/rob_bank/final/rob_bank.gds"
lib = { slow = "build/rob_bank/abstract/rob_bank_SS.lib", typical = "build/rob_bank/abstract/rob_bank_TT.lib", fast = "build/rob_bank/abstract/rob_bank_FF.lib" }

# SRAM, with the project's own behavioral model
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Scan is stitched in layout; the functional comparison holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Bumps on the M9 straps, each rail on a 50 um grid with the other rail half a pitch away both
# ways, inside the L only (the bump plan of flow/moorea_rob/outline.py)
[power]
sources.VDD = [["M9", 25.0, 25.0], ["M9", 75.0, 25.0], ["M9", 125.0, 25.0], ["M9", 175.0, 25.0], ["M9", 25.0, 75.0], ["M9", 75.0, 75.0], ["M9", 125.0, 75.0], ["M9", 175.0, 75.0], ["M9", 25.0, 125.0], ["M9", 75.0, 125.0], ["M9", 25.0, 175.0], ["M9", 75.0, 175.0]]
sources.VSS = [["M9", 50.0, 50.0], ["M9", 100.0, 50.0], ["M9", 150.0, 50.0], ["M9", 200.0, 50.0], ["M9", 50.0, 100.0], ["M9", 100.0, 100.0], ["M9", 150.0, 100.0], ["M9", 200.0, 100.0], ["M9", 50.0, 150.0], ["M9", 100.0, 150.0], ["M9", 50.0, 200.0], ["M9", 100.0, 200.0]]
