# Mesquite-PPT sign-off limits for revision 2.1, the metal-only ECO on the release 2.0 mask set, as the specification states them

kind = "block"
kit = "asap7"

# planned size 50,000 placed cells; the bar is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each active SRAM is taken at 1.5 mW
[power]
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram_256x64 = 1.5

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# fabric clock
[[timing.clock]]
name = "hclk"
modes = ["func", "capture", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# test access port clock
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# symbol stream from the equalizer
[[timing.port]]
name = "sym_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# tap correction to the equalizer
[[timing.port]]
name = "cor_*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# phase and frequency word to carrier recovery
[[timing.port]]
name = "ph_*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.62]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# TAP
[[timing.port]]
name = "tap_*"
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan data in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clocks and resets
[[timing.port]]
name = ["clk", "hclk", "tck", "rst_n", "hresetn", "trst_n", "scan_en"]
modes = ["func", "shift", "capture", "mbist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# latency from the window's last SRAM read to the correction register
[[goal]]
figure = "bench_max_latency_cycles"
max = 96

# update period: 128 cycles at 8 lanes, 160 at 4
[[goal]]
figure = "update_period_budget"
value = "bench_update_cycles + 8 * bench_lanes"
max = 192

[[goal]]
figure = "bench_lanes"
min = 4
max = 8

# outline at RTL freeze: 3:2, long edge west, 54% utilization
# 124.4 x 185.8 um die from 7,328 um2 of cells and 4,213 um2 of SRAM; about 2% either way
[[goal]]
figure = "die_area_um2"
min = 22650
max = 23575

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.48
max = 1.52
