# ICU macro: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Clocks, scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# West edge: force and position streams
[[timing.port]]
name = "force_in_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "pos_out_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# South edge: ring and reduction chain in
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = "red_in_*"
modes = ["func"]
input_ns = [0.0, 0.41]

# North edge: ring and reduction chain out
[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "red_out_*"
modes = ["func"]
output_ns = [0.0, 0.41]

# East edge: AHB-Lite and interrupt
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.0]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power assumed for the drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x28 = 1.0

# Step throughput at the stated load
[[goal]]
figure = "bench_step_cycles"
max = 3300

# Outline fixed at RTL freeze: 320.76 x 160.38 um, 53% utilization
[[goal]]
figure = "die_area_um2"
min = 51443
max = 51444
