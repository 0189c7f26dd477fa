# Mesquite revision 2.1 sign-off configuration, the metal-only ECO on the release 2.0 layout

include = "signoff/mesquite_eco2.limits.toml"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/synth.v"
odb = "build/eco2/final/final.odb"
gds = "build/eco2/final/final.gds"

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

# AHB-Lite inputs that the slave ignores by its specification
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave serves 32-bit words as single transfers, so the byte address, burst, protection and lock carry nothing it needs, and NONSEQ and SEQ are served alike"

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

# The last lockup latch of a chain that ends on hclk drives scan_out, which the tester samples against clk only in shift, where the two are related.
[[crossing]]
scheme = "other"
from = ["scan_lockup_22_1", "scan_lockup_23_1"]
to = ["scan_out"]
modes = ["func", "capture", "mbist"]
reason = "scan_out is read by the tester only while the chains shift; in the other modes nothing samples it"

# Supplies
[power]
# Bump feed points, written by flow/power_sources.tcl: one 50.0 um grid, VDD and VSS on alternate sites, 16.0 um bumps
sources.VDD = [["M9", 17.660, 9.880], ["M9", 17.660, 17.880], ["M9", 17.660, 25.880], ["M9", 12.260, 9.880], ["M9", 12.260, 17.880], ["M9", 12.260, 25.880], ["M9", 6.860, 9.880], ["M9", 6.860, 17.880], ["M9", 6.860, 25.880], ["M9", 17.660, 109.880], ["M9", 17.660, 117.880], ["M9", 17.660, 125.880], ["M9", 12.260, 109.880], ["M9", 12.260, 117.880], ["M9", 12.260, 125.880], ["M9", 6.860, 109.880], ["M9", 6.860, 117.880], ["M9", 6.860, 125.880], ["M9", 66.260, 59.880], ["M9", 66.260, 67.880], ["M9", 66.260, 75.880], ["M9", 60.860, 59.880], ["M9", 60.860, 67.880], ["M9", 60.860, 75.880], ["M9", 55.460, 59.880], ["M9", 55.460, 67.880], ["M9", 55.460, 75.880], ["M9", 66.260, 159.880], ["M9", 66.260, 167.880], ["M9", 66.260, 175.880], ["M9", 60.860, 159.880], ["M9", 60.860, 167.880], ["M9", 60.860, 175.880], ["M9", 55.460, 159.880], ["M9", 55.460, 167.880], ["M9", 55.460, 175.880], ["M9", 120.260, 9.880], ["M9", 120.260, 17.880], ["M9", 120.260, 25.880], ["M9", 114.860, 9.880], ["M9", 114.860, 17.880], ["M9", 114.860, 25.880], ["M9", 109.460, 9.880], ["M9", 109.460, 17.880], ["M9", 109.460, 25.880], ["M9", 120.260, 109.880], ["M9", 120.260, 117.880], ["M9", 120.260, 125.880], ["M9", 114.860, 109.880], ["M9", 114.860, 117.880], ["M9", 114.860, 125.880], ["M9", 109.460, 109.880], ["M9", 109.460, 117.880], ["M9", 109.460, 125.880]]
sources.VSS = [["M9", 20.360, 59.880], ["M9", 20.360, 67.880], ["M9", 20.360, 75.880], ["M9", 14.960, 59.880], ["M9", 14.960, 67.880], ["M9", 14.960, 75.880], ["M9", 9.560, 59.880], ["M9", 9.560, 67.880], ["M9", 9.560, 75.880], ["M9", 20.360, 159.880], ["M9", 20.360, 167.880], ["M9", 20.360, 175.880], ["M9", 14.960, 159.880], ["M9", 14.960, 167.880], ["M9", 14.960, 175.880], ["M9", 9.560, 159.880], ["M9", 9.560, 167.880], ["M9", 9.560, 175.880], ["M9", 68.960, 9.880], ["M9", 68.960, 17.880], ["M9", 68.960, 25.880], ["M9", 63.560, 9.880], ["M9", 63.560, 17.880], ["M9", 63.560, 25.880], ["M9", 58.160, 9.880], ["M9", 58.160, 17.880], ["M9", 58.160, 25.880], ["M9", 68.960, 109.880], ["M9", 68.960, 117.880], ["M9", 68.960, 125.880], ["M9", 63.560, 109.880], ["M9", 63.560, 117.880], ["M9", 63.560, 125.880], ["M9", 58.160, 109.880], ["M9", 58.160, 117.880], ["M9", 58.160, 125.880], ["M9", 117.560, 59.880], ["M9", 117.560, 67.880], ["M9", 117.560, 75.880], ["M9", 112.160, 59.880], ["M9", 112.160, 67.880], ["M9", 112.160, 75.880], ["M9", 106.760, 59.880], ["M9", 106.760, 67.880], ["M9", 106.760, 75.880], ["M9", 117.560, 159.880], ["M9", 117.560, 167.880], ["M9", 117.560, 175.880], ["M9", 112.160, 159.880], ["M9", 112.160, 167.880], ["M9", 112.160, 175.880], ["M9", 106.760, 159.880], ["M9", 106.760, 167.880], ["M9", 106.760, 175.880]]


# The ECO starts from the release 2.0 final database and holds every layer from V4 up, the supply grid included
# The changed nets are taken up whole and routed again, guided on M1 to M3, and the router also laid short pieces on M4. With the 2.0 segments that they lose on M4 and V3, the patch's layers are M1 to M4 and V1 to V3.
[frozen]
start = "build/flow/final/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# Size of the patch, set from the patch table before the first ECO run
# Seven spare gates and one tie take over the changed functions; 24 nets change their pins and are routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24

# Own checks on damaged inputs
[[fault]]
name = "metrics_spare_use"
build = "python3 tests/faults/spare_use.py drop spare_08_nor2 build/eco2/patch/spare_use.txt build/faults/metrics_spare_use/spare_use.txt"
command = "env SPARE_USE=$(tests/faults/pick.sh build/faults/metrics_spare_use/spare_use.txt build/eco2/patch/spare_use.txt) ODB=build/eco2/final/final.odb CHAINS=build/flow/scan/chains.txt openroad -no_init -no_splash -exit -threads 3 scripts/layout_metrics.tcl"
says = "spare_08_nor2/A is not tied to its cluster's tie"
needs = ["build/eco2/final/final.odb", "build/eco2/patch/spare_use.txt", "build/flow/scan/chains.txt"]
