# Register elaboration for the activity run

yosys -import
set out $::env(ACTIVITY_DIR)

# Read the design list
package require json
set handle [open design.json]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

# Take the clock gate and macro ports from the bench models
set models [file join [file dirname [lindex [dict get $design bench files] 0]] models]
read_verilog -sv -lib $models/ICGx1_ASAP7_75t_R.sv $models/fakeram7_256x32.sv $models/fakeram_256x64.sv

# Elaborate with unpacked arrays kept as flops, so that every register keeps its own name
read_slang --threads 1 --top $top --ignore-assertions --no-implicit-memories {*}[dict get $design files]
hierarchy -check -top $top
yosys proc

# Keep the flops whose value reaches no port, because they are registers of the RTL all the same
setattr -set keep 1 {t:$dff} {t:$adff} {t:$aldff} {t:$dffsr}
opt_clean
flatten
opt_clean

# Fold the hold multiplexers into enables and resets
opt_dff

# Turn the constant tables into read-only memory cells, which the netlist format can hold
memory_collect

# Name each flop after the register it drives, as synthesis does
yosys rename -wire {t:$dff} {t:$dffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$adff} {t:$adffe} {t:$aldff} {t:$dffsr}
tee -o $out/elaboration.txt stat
write_json $out/rtl.json
