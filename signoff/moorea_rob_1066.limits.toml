# Top moorea_rob, speed grade 1,066.7 MHz: the same RTL, outline, pins, port budgets and limits as the 937.5 MHz grade, at the faster core clock.
kind = "block"
kit = "asap7"
cells = 17400                  # twice the planned 8,700 of the top's own logic, corrected at the first synthesis with the ring at its full depth of 128

[limits]
ir_drop_pct = 1.8              # the top's share of 2.4% at the workload (3% at 1.25 times it)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 0.9375             # 1,066.7 MHz, one eighth of LPDDR5X-8533
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "capture", "mbist"]
period_ns = 2.5                # 400 MHz
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = ["tck"]
modes = ["func", "capture", "mbist"]
period_ns = 20.0               # 50 MHz
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.010, 0.032]

# Port budgets
[[timing.port]]
name = ["dispatch_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]       # ready and group token face the rename block, as the free list does

[[timing.port]]
name = ["writeback_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["freelist_*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["flush_*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.580]

[[timing.port]]
name = ["h*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]          # scan ports, and every other port while the tester shifts
output_ns = [0.0, 5.0]

# Throughput: one group dispatched and one retired per cycle, from the workload's steady-state window
[[goal]]
figure = "bench_dispatch_per_kcycle"
min = 1000

[[goal]]
figure = "bench_retire_per_kcycle"
min = 1000

# Outline at RTL freeze: the L's bounding box around four partitions at 52% utilization, channels of at most 12 um and a notch of a quarter
[[goal]]
figure = "die_area_um2"
max = 49300
