# Vicuna-SMA release 1.5, the 133 MHz grade with its idle clocks stopped at a root gate: the specification's limits for the flat block

kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # planned size; synthesis may reach 1.5 times it

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 stays with the chip

[timing]
max_delay_ns = 7.5             # bound on crossings and asynchronous inputs: one core period

# core clock, 133 MHz at the slow corner
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

# APB clock, 25 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# scan shift, 20 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# samples from the filter bank, adjacent on the west edge
[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# records to the telemetry buffer, across the die on the east edge
[[timing.port]]
name = "r_*"
modes = ["func"]
output_ns = [0.0, 4.2]

# APB3 control on the south edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# snapshot period and record latency, from the workload run of the testbench
[[goal]]
figure = "bench_snapshot_cycles"
max = 11500

[[goal]]
figure = "bench_record_latency_cycles"
max = 12000

# the outline of the 120 MHz block, whose place in the chip the grade takes
[[goal]]
figure = "die_area_um2"
min = 2830000
max = 2860000
