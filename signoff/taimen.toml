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
lib = { slow = "build/flow/taimen/abstracts/limit/stripe_slice_slow.lib", typical = "build/flow/taimen/abstracts/limit/stripe_slice_typical.lib", fast = "build/flow/taimen/abstracts/limit/stripe_slice_fast.lib" }

[[macro]]
name = "limiter"
lef = "build/flow/taimen/abstracts/limiter.lef"
gds = "build/flow/limiter/results/asap7/limiter/base/6_final.gds"
lib = { slow = "build/flow/taimen/abstracts/limit/limiter_slow.lib", typical = "build/flow/taimen/abstracts/limit/limiter_typical.lib", fast = "build/flow/taimen/abstracts/limit/limiter_fast.lib" }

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


# Inputs that the top does not read
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "registers are word aligned, so apb_addr bits 1:0 select nothing; the widest setting is 11 bits and the rest of every register reads as 0, so apb_wdata bits 31:11 are never stored"

# Crossings between clk and pclk, and the reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage1", "u_reset.u_core_sync.stage2"]
reason = "the core reset pin is asserted asynchronously at its two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_sync.stage1", "u_reset.u_apb_sync.stage2"]
reason = "the APB reset pin is asserted asynchronously at its two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_rst_n", "u_reset.crossing_pclk_rst_n"]
reason = "each domain's synchronised reset reaches the other domain through a two-stage synchroniser, so that a reset of one domain clears the other half of the configuration handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sink.loaded", "u_config_sink.request_seen", "u_config_source.request", "u_mbist_controller.finished", "u_mbist_controller.running"]
reason = "single-bit levels and toggles into two-stage synchronisers: settings loaded, configuration acknowledge and request, MBIST running and finished"

[[crossing]]
scheme = "qualified"
from = ["u_config_source.payload_data", "u_config_source.payload_address"]
to = ["u_config_sink.held_data", "u_config_sink.held_address"]
reason = "the configuration payload is held from the request toggle until the acknowledge returns, and the core takes it two cycles after the toggle has passed its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_controller.results"]
to = ["u_status_sync.result_copy"]
reason = "the MBIST results change only when a run ends, and the APB side copies them after the synchronised finish flag"
