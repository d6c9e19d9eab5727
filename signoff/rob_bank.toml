# Partition rob_bank at 937.5 MHz: layout files, modes and the port budgets that follow the period
include = ["signoff/rob_bank.limits.toml", "signoff/parts/rob_bank.toml"]
design = "designs/rob_bank.json"

[files]
synth = "build/rob_bank/synth/rob_bank.v"
def = "build/rob_bank/final/rob_bank.def"
gds = "build/rob_bank/final/rob_bank.gds"

# Modes, with the grade's core clock period for the SDC
[[mode]]
name = "func"
sdc = ["constraints/rob_bank.sdc"]
vars = { CLK_PERIOD_PS = "1066.7" }

[[mode]]
name = "shift"
sdc = ["constraints/rob_bank.sdc"]
vars = { CLK_PERIOD_PS = "1066.7" }

[[mode]]
name = "capture"
sdc = ["constraints/rob_bank.sdc"]
vars = { CLK_PERIOD_PS = "1066.7" }

[[mode]]
name = "mbist"
sdc = ["constraints/rob_bank.sdc"]
vars = { CLK_PERIOD_PS = "1066.7" }

# Port budgets that follow the period: the gather loop's window outputs keep the period less
# 32 and 120 ps, the other outputs toward the top the period less 32 and 300 ps
[[timing.port]]
name = ["window_*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.915]

[[timing.port]]
name = ["walk_hold", "walk_busy", "exception_valid", "exception_group*", "exception_slot", "exception_cause*", "exception_address*", "exception_id*", "mbist_done", "mbist_fail*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.735]
