include = ["signoff/taimen.limits.toml", "signoff/taimen.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/taimen/results/asap7/taimen/base/1_2_yosys.v"
odb = "build/flow/taimen/results/asap7/taimen/base/6_final.odb"
gds = "build/flow/taimen/results/asap7/taimen/base/6_final.gds"

# Kit macros with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Hardened partitions
[[macro]]
name = "stripe_slice"
lef = "build/flow/taimen/abstracts/stripe_slice.lef"
gds = "build/flow/stripe_slice/results/asap7/stripe_slice/base/6_final.gds"
lib = { slow = "build/flow/taimen/abstracts/stripe_slice_slow.lib", typical = "build/flow/taimen/abstracts/stripe_slice_typical.lib", fast = "build/flow/taimen/abstracts/stripe_slice_fast.lib" }

[[macro]]
name = "limiter"
lef = "build/flow/taimen/abstracts/limiter.lef"
gds = "build/flow/limiter/results/asap7/limiter/base/6_final.gds"
lib = { slow = "build/flow/taimen/abstracts/limiter_slow.lib", typical = "build/flow/taimen/abstracts/limiter_typical.lib", fast = "build/flow/taimen/abstracts/limiter_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/taimen/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/taimen/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/taimen/mbist.sdc"]

# Budgets of the ports outside the modes that the specification's targets name
# Scan ports in func and mbist: half the period, as in shift
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

# Pixel ports in shift keep their functional 578 ps
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0, 0.578]
output_ns = [0, 0.578]

# Resets in shift reach synchronous reset registers through the test_mode
# bypass, and the tester drives them like scan data
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0, 5.0]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"

# Outline at RTL freeze: the die of the first full pass may not grow
[[goal]]
figure = "die_area_um2"
max = 113937
