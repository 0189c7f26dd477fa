# Mesquite shift hold

source flow/common.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT)

# Load the slow and fast corners together
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach file [liberty_files SS] {
  read_liberty -corner slow $file
}
foreach file [liberty_files FF] {
  read_liberty -corner fast $file
}
set_dont_use $repair_dont_use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Read the shift constraints on the built tree
# In shift, clk and hclk are related, so the crossings between them and the fabric reset into the core get hold checks that no other mode has.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc

# Free the scan enable again
# OpenSTA passes no edge through a clock gate whose test enable is held high, so the registers behind the gates would go untimed.
unset_case_analysis [get_ports scan_en]
puts "shift_hold: before repair"
report_worst_slack -min
report_tns -min

# Repair hold alone at both corners, leaving setup as the clock tree stage closed it
repair_timing -hold -hold_margin $cts_hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "shift_hold: after repair"
report_worst_slack -min
report_worst_slack -max
write_db $out/hold.odb
puts "shift_hold: written $out/hold.odb"
