# Partition rob_bank, speed grade 1,066.7 MHz: the same RTL, outline, pins and limits as the 937.5 MHz grade, at the faster core clock.
kind = "block"
kit = "asap7"
cells = 20000                  # twice the planned 10,000, corrected at the first synthesis with the ring at its full depth of 128

[limits]
ir_drop_pct = 0.6              # the partition's share of 2.4% at the workload (3% at 1.25 times it)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 0.9375             # 1,066.7 MHz, one eighth of LPDDR5X-8533
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.010, 0.032]

# Outline at RTL freeze: the partition core at 52% utilization of its cells and two SRAMs, with its margins
[[goal]]
figure = "die_area_um2"
max = 4240
