# Mesquite sign-off configuration

include = "signoff/mesquite.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
odb = "build/flow/final/final.odb"
gds = "build/flow/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Port budgets beyond the specification's table
# The fabric reset is released in step with hclk and feeds fabric flops directly, so it is budgeted like AHB-Lite.
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 2.0]

# Functional pins keep their functional budgets while the chains shift.
[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "cor_*"
modes = ["shift"]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "ph_*"
modes = ["shift"]
output_ns = [0.0, 0.62]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan data keeps the shift budget in the other modes, where the chains stand still.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Lockup latches join chains where they pass between clk and hclk flops.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan stage puts a DLLx1 lockup latch wherever a chain changes clock, so that the next flop takes the data half a cycle late"

# Memories, with the project's models in place of the kit's
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "the core reset is asserted asynchronously and released through two flops"
modes = ["func", "mbist"]

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "the test mode takes the core reset straight from the pin, which the tester drives in step with clk"
modes = ["shift", "capture"]

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP asynchronously as IEEE 1149.1 requires, and TMS stays high across its release, so the controller rests in Test-Logic-Reset"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.first_stage"]
reason = "the fabric reset reaches the core through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.second_stage"]
reason = "the core reset reaches the fabric through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.config_request", "u_ahb_regs.log_request", "u_ahb_regs.status_ack", "u_core_regs.config_ack", "u_core_regs.log_ack", "u_core_regs.status_request", "u_mbist.done", "u_mbist.fail", "u_mbist.running", "u_mbist_start_sync.out", "u_tap.mbist_start_request"]
reason = "handshake toggles and MBIST status each enter their domain through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.config_data", "u_ahb_regs.log_address", "u_core_regs.status_data", "u_core_regs.log_data", "u_core_regs.log_error"]
reason = "crossing registers hold their data from the request toggle until the acknowledge, and the far side loads them on its synchronized toggle"

# Supplies
[power]
# Bump feed points, written by flow/power_sources.tcl: one 50.0 um grid, VDD and VSS on alternate sites, 16.0 um bumps
sources.VDD = [["M9", 19.160, 9.880], ["M9", 19.160, 17.880], ["M9", 19.160, 25.880], ["M9", 13.160, 9.880], ["M9", 13.160, 17.880], ["M9", 13.160, 25.880], ["M9", 7.160, 9.880], ["M9", 7.160, 17.880], ["M9", 7.160, 25.880], ["M9", 19.160, 109.880], ["M9", 19.160, 117.880], ["M9", 19.160, 125.880], ["M9", 13.160, 109.880], ["M9", 13.160, 117.880], ["M9", 13.160, 125.880], ["M9", 7.160, 109.880], ["M9", 7.160, 117.880], ["M9", 7.160, 125.880], ["M9", 67.160, 59.880], ["M9", 67.160, 67.880], ["M9", 67.160, 75.880], ["M9", 61.160, 59.880], ["M9", 61.160, 67.880], ["M9", 61.160, 75.880], ["M9", 55.160, 59.880], ["M9", 55.160, 67.880], ["M9", 55.160, 75.880], ["M9", 67.160, 159.880], ["M9", 67.160, 167.880], ["M9", 67.160, 175.880], ["M9", 61.160, 159.880], ["M9", 61.160, 167.880], ["M9", 61.160, 175.880], ["M9", 55.160, 159.880], ["M9", 55.160, 167.880], ["M9", 55.160, 175.880], ["M9", 115.160, 9.880], ["M9", 115.160, 17.880], ["M9", 115.160, 25.880], ["M9", 109.160, 9.880], ["M9", 109.160, 17.880], ["M9", 109.160, 25.880], ["M9", 115.160, 109.880], ["M9", 115.160, 117.880], ["M9", 115.160, 125.880], ["M9", 109.160, 109.880], ["M9", 109.160, 117.880], ["M9", 109.160, 125.880]]
sources.VSS = [["M9", 16.160, 59.880], ["M9", 16.160, 67.880], ["M9", 16.160, 75.880], ["M9", 10.160, 59.880], ["M9", 10.160, 67.880], ["M9", 10.160, 75.880], ["M9", 16.160, 159.880], ["M9", 16.160, 167.880], ["M9", 16.160, 175.880], ["M9", 10.160, 159.880], ["M9", 10.160, 167.880], ["M9", 10.160, 175.880], ["M9", 70.160, 9.880], ["M9", 70.160, 17.880], ["M9", 70.160, 25.880], ["M9", 64.160, 9.880], ["M9", 64.160, 17.880], ["M9", 64.160, 25.880], ["M9", 58.160, 9.880], ["M9", 58.160, 17.880], ["M9", 58.160, 25.880], ["M9", 70.160, 109.880], ["M9", 70.160, 117.880], ["M9", 70.160, 125.880], ["M9", 64.160, 109.880], ["M9", 64.160, 117.880], ["M9", 64.160, 125.880], ["M9", 58.160, 109.880], ["M9", 58.160, 117.880], ["M9", 58.160, 125.880], ["M9", 118.160, 59.880], ["M9", 118.160, 67.880], ["M9", 118.160, 75.880], ["M9", 112.160, 59.880], ["M9", 112.160, 67.880], ["M9", 112.160, 75.880], ["M9", 106.160, 59.880], ["M9", 106.160, 67.880], ["M9", 106.160, 75.880], ["M9", 118.160, 159.880], ["M9", 118.160, 167.880], ["M9", 118.160, 175.880], ["M9", 112.160, 159.880], ["M9", 112.160, 167.880], ["M9", 112.160, 175.880], ["M9", 106.160, 159.880], ["M9", 106.160, 167.880], ["M9", 106.160, 175.880]]
