# Extra bench of the top, revision 2: the patched copy of the bench
# MBIST runs with a fault planted in one SRAM at a time, and the status sweep
# around the end of a run. They need the register-file model's bench hooks.
[[extra_bench]]
top = "moorea_rob_tb"
files = ["tb/sram_faults.sv", "build/rev2/src/tb/moorea_rob_tb.sv"]
defines = ["SRAM_FAULTS"]
plusargs = ["+test=mbist_faults +sram_fault_side=write", "+test=mbist_faults +sram_fault_side=read", "+test=mbist_sweep"]

