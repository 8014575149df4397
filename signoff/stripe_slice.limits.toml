# Stripe slice partition: the specification's targets
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeregfile_32x46 = 0.6

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: the die may not grow
[[goal]]
figure = "die_area_um2"
max = 19962
