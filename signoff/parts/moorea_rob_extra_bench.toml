# Extra bench of the top, revision 1
# MBIST runs with a fault planted in one SRAM at a time, and the status sweep
# around the end of a run. They need the register-file model's bench hooks.
[[extra_bench]]
top = "moorea_rob_tb"
files = ["tb/sram_faults.sv", "tb/moorea_rob_tb.sv"]
defines = ["SRAM_FAULTS"]
plusargs = ["+test=mbist_faults +sram_fault_side=write", "+test=mbist_faults +sram_fault_side=read", "+test=mbist_sweep"]

# Exception records kept against younger ones in each cluster, and a fault alone in each cluster at every group
[[extra_bench]]
top = "moorea_rob_cases_tb"
files = ["tb/moorea_rob_cases_tb.sv"]
plusargs = ["+test=records", "+test=fault_sweep"]
