# Partition rob_bank, both speed grades: port budgets that do not follow the clock's period,
# the SRAM model, scan, exceptions, the MBIST fault runs and planted faults. Included by
# signoff/rob_bank.toml (937.5 MHz) and signoff/rob_bank_1066.toml (1,066.7 MHz).

# Port budgets, derived in the plan from the top's budgets and the floorplan. The minimum
# input delays come from the shortest arrivals at the partition's pins in flat timing of
# both levels: "*" allows the largest (scan_in, which its lockup latch launches on the
# falling edge), and each group below holds its own, down to 0 for the feed-through inputs.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.3, 5.0]
output_ns = [0.0, 4.0]         # scan_out leaves the next level its wire before the rising edge
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.3, 0.300]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["dispatch_valid", "dispatch_group*", "dispatch_uop_valid*", "dispatch_uop0*", "dispatch_uop1*", "writeback_p*",
        "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["exception_ack_*", "retire_group*", "walk_group*", "walk_member"]
modes = ["shift"]
input_ns = [0.04, 5.0]

[[timing.port]]
name = ["retire_valid", "walk_valid", "flush_active", "mbist_start"]
modes = ["shift"]
input_ns = [0.06, 5.0]

[[timing.port]]
name = ["core_reset"]
modes = ["shift"]
input_ns = [0.12, 5.0]

[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["exception_ack_*", "retire_group*", "walk_group*", "walk_member"]
modes = ["func", "capture", "mbist"]
input_ns = [0.04, 0.300]

[[timing.port]]
name = ["retire_valid", "walk_valid", "flush_active", "mbist_start"]
modes = ["func", "capture", "mbist"]
input_ns = [0.06, 0.300]

[[timing.port]]
name = ["core_reset"]
modes = ["func", "capture", "mbist"]
input_ns = [0.12, 0.300]

[[timing.port]]
name = ["dispatch_valid", "dispatch_group*", "dispatch_uop_valid*", "dispatch_uop0*", "dispatch_uop1*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["dispatch_ready", "freelist_*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["writeback_p*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.550]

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

# Each scan segment ends in a lockup latch on clk, open while clk is low,
# which drives the segment's scan_out.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the scan segment ends, added by the stitching after placement"

# The partition has no synchronizer or reset bypass, so nothing inside it
# reads test_mode; the port stays for the interface that all partitions share.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no synchronized reset inside the partition, so test_mode has no load"

# MBIST runs with a fault planted in one SRAM at a time, and the status sweep
# around the end of a run, through the top as the partition's own bench
[[extra_bench]]
top = "moorea_rob_tb"
files = ["rtl/rob_retire.sv", "rtl/rob_ring.sv", "rtl/rob_flush.sv", "rtl/rob_exception_store.sv", "rtl/rob_ahb.sv",
         "rtl/rob_counters.sv", "rtl/rob_release_sync.sv", "rtl/rob_tap.sv", "rtl/rob_mbist_control.sv", "rtl/moorea_rob.sv",
         "macros/fakeregfile_128x64.sv", "tb/sram_faults.sv", "tb/moorea_rob_tb.sv"]
defines = ["SRAM_FAULTS"]
plusargs = ["+test=mbist_faults +sram_fault_side=write", "+test=mbist_faults +sram_fault_side=read", "+test=mbist_sweep"]

# The partition's own bench, with the partition at dut.u_bank0 inside a harness: the
# window, free list and records against a flag model, flush windows and walks, MBIST,
# and races of exception writebacks for the held record and its identifier
[[extra_bench]]
top = "rob_bank_tb"
files = ["macros/fakeregfile_128x64.sv", "tb/rob_bank_tb.sv"]
plusargs = ["+test=window +seed=1", "+test=window +seed=2 +in_flight=128 +writeback_delay=40",
            "+test=window +seed=3 +in_flight=4 +exception_percent=10", "+test=flush +seed=4", "+test=mbist +seed=5",
            "+test=records +seed=6"]

# Faults in the register-file model, which the mutant draw leaves out; the bench's MBIST runs report them
[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_write_through.patch"
fails = "bench"
