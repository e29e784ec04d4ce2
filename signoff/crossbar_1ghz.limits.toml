# 1.0 GHz speed grade of the same slice: same outline, pins and function
kind = "block"
kit = "asap7"
cells = 38000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.035]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# half of the 3% budget, the rest is the top's
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

# outline as in the 900 MHz grade, 314.496 x 48.06 um
[[goal]]
figure = "die_area_um2"
max = 15114.68
