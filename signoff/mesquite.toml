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

# Workload power of revision 3.0
# Part one's sign-off figure at HEAD (48.1997 mW) less the clock gating estimate with its allowance (16.74 mW), from runs/power_baseline.rst. An estimate, because the SRAM figures rest on the abstract, typical-only models.
[[goal]]
figure = "power_mw"
max = 31.46

# Supplies
[power]
# Bump feed points, written by flow/power_sources.tcl: one 50.0 um grid, VDD and VSS on alternate sites, 16.0 um bumps
sources.VDD = [["M9", 17.660, 9.880], ["M9", 17.660, 17.880], ["M9", 17.660, 25.880], ["M9", 12.260, 9.880], ["M9", 12.260, 17.880], ["M9", 12.260, 25.880], ["M9", 6.860, 9.880], ["M9", 6.860, 17.880], ["M9", 6.860, 25.880], ["M9", 17.660, 109.880], ["M9", 17.660, 117.880], ["M9", 17.660, 125.880], ["M9", 12.260, 109.880], ["M9", 12.260, 117.880], ["M9", 12.260, 125.880], ["M9", 6.860, 109.880], ["M9", 6.860, 117.880], ["M9", 6.860, 125.880], ["M9", 66.260, 59.880], ["M9", 66.260, 67.880], ["M9", 66.260, 75.880], ["M9", 60.860, 59.880], ["M9", 60.860, 67.880], ["M9", 60.860, 75.880], ["M9", 55.460, 59.880], ["M9", 55.460, 67.880], ["M9", 55.460, 75.880], ["M9", 66.260, 159.880], ["M9", 66.260, 167.880], ["M9", 66.260, 175.880], ["M9", 60.860, 159.880], ["M9", 60.860, 167.880], ["M9", 60.860, 175.880], ["M9", 55.460, 159.880], ["M9", 55.460, 167.880], ["M9", 55.460, 175.880], ["M9", 120.260, 9.880], ["M9", 120.260, 17.880], ["M9", 120.260, 25.880], ["M9", 114.860, 9.880], ["M9", 114.860, 17.880], ["M9", 114.860, 25.880], ["M9", 109.460, 9.880], ["M9", 109.460, 17.880], ["M9", 109.460, 25.880], ["M9", 120.260, 109.880], ["M9", 120.260, 117.880], ["M9", 120.260, 125.880], ["M9", 114.860, 109.880], ["M9", 114.860, 117.880], ["M9", 114.860, 125.880], ["M9", 109.460, 109.880], ["M9", 109.460, 117.880], ["M9", 109.460, 125.880]]
sources.VSS = [["M9", 20.360, 59.880], ["M9", 20.360, 67.880], ["M9", 20.360, 75.880], ["M9", 14.960, 59.880], ["M9", 14.960, 67.880], ["M9", 14.960, 75.880], ["M9", 9.560, 59.880], ["M9", 9.560, 67.880], ["M9", 9.560, 75.880], ["M9", 20.360, 159.880], ["M9", 20.360, 167.880], ["M9", 20.360, 175.880], ["M9", 14.960, 159.880], ["M9", 14.960, 167.880], ["M9", 14.960, 175.880], ["M9", 9.560, 159.880], ["M9", 9.560, 167.880], ["M9", 9.560, 175.880], ["M9", 68.960, 9.880], ["M9", 68.960, 17.880], ["M9", 68.960, 25.880], ["M9", 63.560, 9.880], ["M9", 63.560, 17.880], ["M9", 63.560, 25.880], ["M9", 58.160, 9.880], ["M9", 58.160, 17.880], ["M9", 58.160, 25.880], ["M9", 68.960, 109.880], ["M9", 68.960, 117.880], ["M9", 68.960, 125.880], ["M9", 63.560, 109.880], ["M9", 63.560, 117.880], ["M9", 63.560, 125.880], ["M9", 58.160, 109.880], ["M9", 58.160, 117.880], ["M9", 58.160, 125.880], ["M9", 117.560, 59.880], ["M9", 117.560, 67.880], ["M9", 117.560, 75.880], ["M9", 112.160, 59.880], ["M9", 112.160, 67.880], ["M9", 112.160, 75.880], ["M9", 106.760, 59.880], ["M9", 106.760, 67.880], ["M9", 106.760, 75.880], ["M9", 117.560, 159.880], ["M9", 117.560, 167.880], ["M9", 117.560, 175.880], ["M9", 112.160, 159.880], ["M9", 112.160, 167.880], ["M9", 112.160, 175.880], ["M9", 106.760, 159.880], ["M9", 106.760, 167.880], ["M9", 106.760, 175.880]]

# Own checks on damaged inputs
[[fault]]
name = "reset_correction_port"
patch = "tests/faults/reset_correction_port.patch"
command = "env REVISION=3.0 IDCODE=0x54D5101F ID_VERSION=0x05 scripts/reset_xcheck.sh"
says = "unknown: cor_data"

[[fault]]
name = "scan_sample_break"
build = "tests/faults/tie_pin.sh tests/checks/scan_sample.v build/faults/scan_sample_break/scan_sample.v f2 SI"
command = "env IDCODE=0x54D5101F scripts/scan_shift.sh $(tests/faults/pick.sh build/faults/scan_sample_break/scan_sample.v tests/checks/scan_sample.v) tests/checks/scan_sample_chains.txt rtl/mq_tap.sv"
says = "at scan_out[0]: expected 4 flops"

[[fault]]
name = "metrics_utilization"
build = "env INPUT=build/flow/final/final.odb OUTPUT=build/faults/metrics_utilization/final.odb openroad -no_init -no_splash -exit -threads 1 tests/faults/utilization.tcl"
command = "env SPARE_USE=none ODB=$(tests/faults/pick.sh build/faults/metrics_utilization/final.odb build/flow/final/final.odb) openroad -no_init -no_splash -exit -threads 3 scripts/layout_metrics.tcl"
says = "FAIL utilization"
needs = ["build/flow/final/final.odb"]

[[fault]]
name = "metrics_slvt_share"
build = "env INPUT=build/flow/final/final.odb OUTPUT=build/faults/metrics_slvt_share/final.odb openroad -no_init -no_splash -exit -threads 1 tests/faults/slvt_share.tcl"
command = "env SPARE_USE=none ODB=$(tests/faults/pick.sh build/faults/metrics_slvt_share/final.odb build/flow/final/final.odb) openroad -no_init -no_splash -exit -threads 3 scripts/layout_metrics.tcl"
says = "FAIL SLVT cells"
needs = ["build/flow/final/final.odb"]

[[fault]]
name = "metrics_hold_area"
build = "env INPUT=build/flow/final/final.odb OUTPUT=build/faults/metrics_hold_area/final.odb openroad -no_init -no_splash -exit -threads 1 tests/faults/hold_area.tcl"
command = "env SPARE_USE=none ODB=$(tests/faults/pick.sh build/faults/metrics_hold_area/final.odb build/flow/final/final.odb) openroad -no_init -no_splash -exit -threads 3 scripts/layout_metrics.tcl"
says = "FAIL hold buffers"
needs = ["build/flow/final/final.odb"]

[[fault]]
name = "metrics_chain_count"
build = "python3 tests/faults/chain_list.py split build/flow/scan/chains.txt build/faults/metrics_chain_count/chains.txt"
command = "env SPARE_USE=none ODB=build/flow/final/final.odb CHAINS=$(tests/faults/pick.sh build/faults/metrics_chain_count/chains.txt build/flow/scan/chains.txt) openroad -no_init -no_splash -exit -threads 3 scripts/layout_metrics.tcl"
says = "FAIL scan chains 25"
needs = ["build/flow/final/final.odb", "build/flow/scan/chains.txt"]

[[fault]]
name = "metrics_chain_balance"
build = "python3 tests/faults/chain_list.py move build/flow/scan/chains.txt build/faults/metrics_chain_balance/chains.txt"
command = "env SPARE_USE=none ODB=build/flow/final/final.odb CHAINS=$(tests/faults/pick.sh build/faults/metrics_chain_balance/chains.txt build/flow/scan/chains.txt) openroad -no_init -no_splash -exit -threads 3 scripts/layout_metrics.tcl"
says = "FAIL scan chain lengths"
needs = ["build/flow/final/final.odb", "build/flow/scan/chains.txt"]

[[fault]]
name = "metrics_spare_on_chain"
build = "python3 tests/faults/chain_list.py spare build/flow/scan/chains.txt build/faults/metrics_spare_on_chain/chains.txt"
command = "env SPARE_USE=none ODB=build/flow/final/final.odb CHAINS=$(tests/faults/pick.sh build/faults/metrics_spare_on_chain/chains.txt build/flow/scan/chains.txt) openroad -no_init -no_splash -exit -threads 3 scripts/layout_metrics.tcl"
says = "1 of 100 spare flops are on a chain"
needs = ["build/flow/final/final.odb", "build/flow/scan/chains.txt"]

[[fault]]
name = "metrics_spare_tie"
build = "env INPUT=build/flow/final/final.odb OUTPUT=build/faults/metrics_spare_tie/final.odb openroad -no_init -no_splash -exit -threads 1 tests/faults/spare_tie.tcl"
command = "env SPARE_USE=none ODB=$(tests/faults/pick.sh build/faults/metrics_spare_tie/final.odb build/flow/final/final.odb) openroad -no_init -no_splash -exit -threads 3 scripts/layout_metrics.tcl"
says = "spare_00_nand2/A is not tied to its cluster's tie"
needs = ["build/flow/final/final.odb"]

[[fault]]
name = "metrics_spare_distance"
build = "env INPUT=build/flow/final/final.odb OUTPUT=build/faults/metrics_spare_distance/final.odb openroad -no_init -no_splash -exit -threads 1 tests/faults/spare_clusters.tcl"
command = "env SPARE_USE=none ODB=$(tests/faults/pick.sh build/faults/metrics_spare_distance/final.odb build/flow/final/final.odb) openroad -no_init -no_splash -exit -threads 3 scripts/layout_metrics.tcl"
says = "FAIL farthest cell"
needs = ["build/flow/final/final.odb"]

[[fault]]
name = "metrics_decap"
build = "env INPUT=build/flow/final/final.odb OUTPUT=build/faults/metrics_decap/final.odb openroad -no_init -no_splash -exit -threads 1 tests/faults/decap_removed.tcl"
command = "env SPARE_USE=none ODB=$(tests/faults/pick.sh build/faults/metrics_decap/final.odb build/flow/final/final.odb) openroad -no_init -no_splash -exit -threads 3 scripts/layout_metrics.tcl"
says = "FAIL decap"
needs = ["build/flow/final/final.odb"]

[[fault]]
name = "floorplan_window_orient"
build = "env INPUT=build/flow/place/placed.odb OUTPUT=build/faults/floorplan_window_orient/placed.odb openroad -no_init -no_splash -exit -threads 1 tests/faults/floorplan_orient.tcl"
command = "env PLACED=$(tests/faults/pick.sh build/faults/floorplan_window_orient/placed.odb build/flow/place/placed.odb) openroad -no_init -no_splash -exit -threads 3 scripts/check_floorplan.tcl"
says = "FAIL  window RAM 0 R0 (wanted MY)"
needs = ["build/flow/place/placed.odb"]

[[fault]]
name = "floorplan_scan_chains"
build = "tests/faults/scan_setting.sh flow/settings/scan.tcl build/faults/floorplan_scan_chains/scan.tcl scan_chains 25"
command = "env PLACED=build/flow/place/placed.odb SCAN_SETTINGS=$(tests/faults/pick.sh build/faults/floorplan_scan_chains/scan.tcl flow/settings/scan.tcl) openroad -no_init -no_splash -exit -threads 3 scripts/check_floorplan.tcl"
says = "FAIL  scan chains 25 (limit 24)"
needs = ["build/flow/place/placed.odb"]

[[fault]]
name = "floorplan_scan_balance"
build = "tests/faults/scan_setting.sh flow/settings/scan.tcl build/faults/floorplan_scan_balance/scan.tcl scan_chains 120"
command = "env PLACED=build/flow/place/placed.odb SCAN_SETTINGS=$(tests/faults/pick.sh build/faults/floorplan_scan_balance/scan.tcl flow/settings/scan.tcl) openroad -no_init -no_splash -exit -threads 3 scripts/check_floorplan.tcl"
says = "FAIL  scan chain lengths"
needs = ["build/flow/place/placed.odb"]
