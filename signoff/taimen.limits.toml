# Taimen-SRL top level: the specification's targets
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock: 1.125 GHz in operation and MBIST, 100 MHz in scan shift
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

[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Pixel ports: 65% of the period outside the block
[[timing.port]]
name = "pix_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = "apb_*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Figures printed by the testbench
[[goal]]
figure = "bench_pixels_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 14

[[goal]]
figure = "bench_mbist_cycles"
max = 19999

# Outline at RTL freeze: the die may not grow
[[goal]]
figure = "die_area_um2"
max = 113937
