include = "signoff/stripe_slice.limits.toml"
design = "designs/stripe_slice.json"

[files]
synth = "build/flow/stripe_slice/results/asap7/stripe_slice/base/1_2_yosys.v"
odb = "build/flow/stripe_slice/results/asap7/stripe_slice/base/6_final.odb"
gds = "build/flow/stripe_slice/results/asap7/stripe_slice/base/6_final.gds"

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

# Macros of the other partitions, which the testbench simulates around this one
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/stripe_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stripe_slice/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/stripe_slice/mbist.sdc"]

# Port budgets, as shares of the period outside the partition, derived from the top floorplan
[[timing.port]]
name = "*"
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_pct = [0, 45]

[[timing.port]]
name = "cfg_*"
input_pct = [0, 45]

[[timing.port]]
name = "mbist_*"
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "test_mode"
input_pct = [0, 45]

[[timing.port]]
name = "scan_en"
input_pct = [0, 45]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 60]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 60]

# Inputs that the partition does not read
[[allow]]
what = "unread_input"
names = ["mbist_cmd[11]", "mbist_cmd[12]", "mbist_cmd[13]", "mbist_cmd[14]", "mbist_cmd[15]", "pix_eol", "test_mode"]
reason = "mbist_cmd bits 15:11 are 0 by definition of the command bus; the slice counts lines from the geometry, not from pix_eol; test_mode only selects the top's reset bypass"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"

