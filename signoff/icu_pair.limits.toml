# Two abutted ICU copies: the specification's limits
kind = "block"
kit = "asap7"
cells = 16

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
name = "c*_force_in_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "c*_pos_out_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# South edge: ring and reduction chain in
[[timing.port]]
name = "c*_ring_in_*"
modes = ["func"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = "c*_red_in_*"
modes = ["func"]
input_ns = [0.0, 0.41]

# North edge: ring and reduction chain out
[[timing.port]]
name = "c*_ring_out_*"
modes = ["func"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "c*_red_out_*"
modes = ["func"]
output_ns = [0.0, 0.41]

# East edge: AHB-Lite and interrupt
[[timing.port]]
name = "c*_ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "c*_irq"
modes = ["func"]
output_ns = [0.0, 1.0]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Two copies of the fixed outline, stacked, with at most the port margin
[[goal]]
figure = "die_area_um2"
max = 105865
