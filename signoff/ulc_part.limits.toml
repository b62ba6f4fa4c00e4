# Shishi-ULC partition: limits from the specification
kind = "block"
kit = "asap7"

# twice the estimate of 28,000 cells
cells = 56000

# core clock, nine times 122.88 Msps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.010, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# the partition's share of the 3% per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# estimated SRAM power
[power]
macro_mw = { fakeram_256x128 = 3.0 }
