# Mesquite generic synthesis

yosys -import
source flow/common.tcl
set out $::env(STAGE_DIR)

# Read the design list of the working folder
package require json
set handle [open design.json]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

# Read the cells and macros as black boxes
foreach file [liberty_files SS] {
  read_liberty -lib $file
}
read_slang --top $top --ignore-assertions {*}[dict get $design files]
hierarchy -check -top $top

# Run the released synthesis steps up to technology mapping
# Without ABC and the cell map, logic that the change does not reach keeps its structure, so that the cones can be compared gate by gate.
synth -top $top -flatten -noabc -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
foreach net $mode_nets {
  setattr -set keep 1 w:$net
}
synth -top $top -noabc -run fine:
splitnets
yosys rename -wire t:*DFF*
opt -purge
splitnets
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $out/generic.v
