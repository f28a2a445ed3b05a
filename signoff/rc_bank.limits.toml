# Bank partition: limits from the Elvas-RC statement of work
kind = "block"
kit = "asap7"
cells = 40000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_64x28 = 1.5

# Outline at RTL freeze (54% utilization band)
[[goal]]
figure = "die_area_um2"
max = 20697
