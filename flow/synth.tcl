# Mesquite synthesis

yosys -import
source flow/common.tcl
set out $::env(STAGE_DIR)

# Read the design list
package require json
set handle [open design.json]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

# Read the slow-corner cells and macros as black boxes
set liberty [liberty_files SS]
foreach file $liberty {
  read_liberty -lib $file
}

# Elaborate, with the lane count from the command line when given
set slang_args [list --top $top --ignore-assertions]
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend slang_args -G LANES=$::env(LANES)
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# Run the coarse steps flat, with Kogge-Stone carry chains
synth -top $top -flatten -noabc -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Keep the mode nets by name, because the test and MBIST modes hold them by case analysis
foreach net $mode_nets {
  setattr -set keep 1 w:$net
}
synth -top $top -noabc -run fine:

# Keep register names for the equivalence proofs
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map flops to cells that have a scan twin
set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}
set flop_lib [lindex [lsearch -all -inline $liberty *SEQ_[lindex $vt_flavors 0]VT*] 0]
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# Map logic for delay, without the stock adder map, because full-adder cells were too slow at this clock.
set lib_args {}
foreach file [lsearch -all -inline -not $liberty *fakeram*] {
  lappend lib_args -liberty $file
}
set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[lindex $vt_flavors 0]"
puts $handle "set_load 3.9"
close $handle
# Balance ahead of the choice computation, because the installed ABC stops on an assertion inside
# dch's own rewriting (a dangling node left for Aig_ManDupDfs) on the revision 3.0 sources.
abc -script "+strash;balance;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" -D $synth_period -constr $constraint_file {*}$lib_args {*}$dont_use

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_[lindex $vt_flavors 0] A Y

# Report and write
tee -o $out/check.txt check -mapped
tee -o $out/stat.txt stat {*}$lib_args -liberty [lindex $liberty end-1] -liberty [lindex $liberty end]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
