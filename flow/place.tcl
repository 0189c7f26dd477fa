# Mesquite placement

source flow/common.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT)
source $platform_dir/liberty_suppressions.tcl
foreach file [liberty_files SS] {
  read_liberty $file
}

# Swap flops for their scan twins before the constraints are read, so that timing sees the final registers
source flow/scan_swap.tcl

# Read the functional constraints and stop on a name that matches nothing
tee -variable sdc_log -quiet {read_sdc constraints/func.sdc}
set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no .* match).*$} $sdc_log]
if {[llength $unmatched]} {
  puts [join $unmatched \n]
  error "place: [llength $unmatched] constraints match nothing"
}

# Keep scan, clock gate and weak cells out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DLL* DHL*}
source $platform_dir/setRC.tcl

# Estimate clock wires on M5, because the platform's clock estimate assumes a far more resistive layer.
set_wire_rc -clock -layer $clock_wire_layer

# Place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
global_connect

# Stop on an endpoint that no clock times
# Scan inputs are left out until the chains are stitched, because they have no driver yet.
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
set problems [lsearch -all -inline -not -regexp [split $setup_log \n] {^\s*$|/SI$|^Warning: There are}]
if {[llength $problems]} {
  puts $setup_log
  error "place: check_setup found [llength $problems] unconstrained or unclocked points"
}

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Place globally
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $place_density -pad_left 1 -pad_right 1

# Give every load of a constant a tie cell of its own beside it
# Synthesis maps each constant to one tie cell, whose net reaches the clock gates of all ten SRAMs and spans the die.
repair_tie_fanout -separation $tie_separation [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation $tie_separation [lindex $tie_high 0]/[lindex $tie_high 1]
estimate_parasitics -placement

# Repair slews, loads and setup
repair_design
repair_timing -setup -repair_tns 100

# Add the spare clusters, which the legalizer then fits among the placed cells
source flow/spares.tcl

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every cell reaches both supplies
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
  error "place: $floating supply pins are unconnected"
}

report_worst_slack -max
report_tns
report_design_area
write_db $out/placed.odb
write_verilog $out/placed.v
puts "place: written $out/placed.odb"
