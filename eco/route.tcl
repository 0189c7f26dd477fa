# Mesquite functional ECO: routing

source flow/common.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT)
set block [ord::get_db_block]

# Read the nets that the cone copy changed
set handle [open $::env(TOUCHED)]
set names [split [string trim [read $handle]] \n]
close $handle
set touched {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: net $name is not in the database"
  }
  lappend touched $net
}
puts "route: [llength $touched] nets to route again"

# Start the incremental global route on the released guides
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -start_incremental

# Mark each changed net for the router and destroy its old wires
# The router tracks only edits made after the start, so each net's first pin is connected again.
foreach net $touched {
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Route in detail
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/maze.log \
  -droute_end_iter $route_iterations -drc_report_iter_step 10 -verbose 1

# Check antennas, unrouted nets and violations as the route stage does
set antenna_violations [check_antennas -report_file $out/antenna.rpt]
if {$antenna_violations} {
  error "route: $antenna_violations antenna violations and no diode to repair them"
}
if {![design_is_routed]} {
  error "route: nets are left unrouted"
}
set violations [expr {[file exists $out/route_drc.rpt] ? [regexp -all {violation type} [read [open $out/route_drc.rpt]]] : 0}]
puts "route: $violations violations left by the router"
report_design_area
write_db $out/routed.odb
puts "route: written $out/routed.odb"
if {$violations} {
  error "route: $violations violations left by the router, see $out/route_drc.rpt"
}
