# Mesquite finish

source flow/common.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT)

# Fill any site that the ECO stage left free, keeping the taps
filler_placement $fill_cells
check_placement -verbose

# Connect every cell, fill and taps included, to the supplies
global_connect
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "finish: $floating supply pins are unconnected"
}

# Trace every chain through the repairs
source flow/check_chains.tcl
if {[check_chains $::env(CHAINS)]} {
  error "finish: the chains in the database do not match $::env(CHAINS)"
}

# Write the database, the DEF and the netlist
# The netlist leaves out taps, fill and decap, which have no function.
report_design_area
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells {*}$decap_cells] $out/final.v
puts "finish: written $out/final.odb, final.def and final.v"

# Stream the GDS from the DEF with the library layouts as cell instances
set gds_files [lmap flavor $vt_flavors {file join $platform_dir gds asap7sc7p5t_28_${flavor}_220121a.gds}]
puts "finish: streaming $out/final.gds"
exec klayout -zz -rd design_name=mesquite -rd in_def=$out/final.def -rd out_gds=$out/final.gds \
  -rd lef_files=[join [lef_files] " "] -rd gds_files=[join $gds_files " "] -r flow/stream_gds.py >@ stdout 2>@ stderr
puts "finish: written $out/final.gds"
