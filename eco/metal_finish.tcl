# Mesquite metal-only finish

source flow/common.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT)
set block [ord::get_db_block]

# Count the spare cells that stay held
set held 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    incr held
  }
}
puts "metal_finish: $held spare cells dont_touch"

# Connect every cell to the supplies and stop on a floating supply pin
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "metal_finish: $floating supply pins are unconnected"
}

# Trace every chain, which the patch must leave as it was
source flow/check_chains.tcl
if {[check_chains $::env(CHAINS)]} {
  error "metal_finish: the chains in the database do not match $::env(CHAINS)"
}

# Check antennas on the new wires
set antenna_violations [check_antennas -report_file $out/antenna.rpt]
if {$antenna_violations} {
  error "metal_finish: $antenna_violations antenna violations"
}
if {![design_is_routed]} {
  error "metal_finish: nets are left unrouted"
}

# Write the database, the DEF and the netlist, and stream the GDS as the release does
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells {*}$decap_cells] $out/final.v
puts "metal_finish: written $out/final.odb, final.def and final.v"
set gds_files [lmap flavor $vt_flavors {file join $platform_dir gds asap7sc7p5t_28_${flavor}_220121a.gds}]
exec klayout -zz -rd design_name=mesquite -rd in_def=$out/final.def -rd out_gds=$out/final.gds \
  -rd lef_files=[join [lef_files] " "] -rd gds_files=[join $gds_files " "] -r flow/stream_gds.py >@ stdout 2>@ stderr
puts "metal_finish: written $out/final.gds"
