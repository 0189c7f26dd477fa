# Mesquite timing ECO

source flow/common.tcl
set out $::env(STAGE_DIR)
set before $::env(BEFORE)
read_db $::env(INPUT)
set block [ord::get_db_block]

# Load the slow and fast corners
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach file [liberty_files SS] {
  read_liberty -corner slow $file
}
foreach file [liberty_files FF] {
  read_liberty -corner fast $file
}

# Read the worst slack of each listed endpoint over every mode and corner
proc read_slacks {pattern} {
  set worst [dict create]
  set files [lsort [glob -nocomplain $pattern]]
  if {[llength $files] == 0} {
    error "eco: no endpoint lists match $pattern"
  }
  foreach file $files {
    set handle [open $file]
    while {[gets $handle line] >= 0} {
      lassign $line pin slack
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
    close $handle
  }
  return $worst
}
set hold_slacks [read_slacks $before/*_hold.txt]
set setup_slacks [read_slacks $before/*_setup.txt]

# Swap the RVT cells of each path under the setup target for their LVT twins
# The twins share the layout but for the threshold implant, so the wires stay as routed and only the GDS changes.
set setup_target 10.0
set swapped {}
foreach file [lsort [glob -nocomplain $before/*_SS_setup_cells.txt]] {
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set cells [lassign $line pin slack]
    if {$slack >= $setup_target} {
      continue
    }
    foreach name $cells {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        error "eco: no cell $name on the path to $pin"
      }
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_R$} $master_name -> base] || [$inst isDoNotTouch] || $inst in $swapped} {
        continue
      }
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
      if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
        continue
      }
      $inst swapMaster $twin
      lappend swapped $inst
      puts [format "eco: %s %s to %s, on the path to %s at %.1f ps" $name $master_name [$twin getName] $pin $slack]
    }
  }
  close $handle
}
puts "eco: [llength $swapped] cells swapped from RVT to LVT"

# Plan delay cells at each endpoint under the hold target
# Each cell is counted at its least fast-corner delay for hold and its most slow-corner delay for setup, so that the new wires cannot undo the repair.
set hold_target 5.0
set hold_guard 3.0
set delay_cell BUFx2_ASAP7_75t_R
set cell_hold_delay 10.0
set cell_setup_delay 45.0
set setup_margin 20.0

# Take the timing sessions' 400 ps list limit as the setup slack of an endpoint they leave out
set setup_listed 400.0
set longest_chain 8
set plan {}
set unfixed {}
foreach pin [lsort [dict keys $hold_slacks]] {
  set slack [dict get $hold_slacks $pin]
  if {$slack >= $hold_target} {
    continue
  }
  set cells [expr {int(ceil(($hold_target + $hold_guard - $slack) / $cell_hold_delay))}]
  set room [expr {[dict exists $setup_slacks $pin] ? [dict get $setup_slacks $pin] : $setup_listed}]
  set allowed [expr {min($longest_chain, max(0, int(($room - $setup_margin) / $cell_setup_delay)))}]
  if {[string first / $pin] < 0} {
    lappend unfixed [format "%s hold %.1f ps: a port, whose net the ECO does not buffer" $pin $slack]
  } elseif {$cells > $allowed} {
    lappend unfixed [format "%s hold %.1f ps: needs %d delay cells, setup slack %.0f ps and the chain limit allow %d" \
      $pin $slack $cells $room $allowed]
  } else {
    lappend plan $pin $cells
    puts [format "eco: %s hold %.1f ps, setup %.1f ps, %d delay cells" $pin $slack $room $cells]
  }
}
puts "eco: [expr {[llength $plan] / 2}] endpoints to repair, [llength $unfixed] that delay cells cannot repair"
foreach line $unfixed {
  puts "eco: cannot repair $line"
}
set handle [open $out/unfixed.txt w]
puts -nonewline $handle [join [concat $unfixed {""}] \n]
close $handle

# Repair hold where the plan found misses
# With nothing to repair, the stage still adds the decap and routes once more.
if {[llength $plan]} {
  # Lock every placed cell, so that legalization moves only the new ones
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # Start the incremental global route on the routed guides
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
  global_route -start_incremental

  # Insert the delay cells at the endpoints
  # The tool numbers the names it is given, so hold buffers keep the names that repair_timing gives them and the hold-buffer share counts them.
  set touched {}
  set inserted {}
  foreach {pin cells} $plan {
    set sta_pin [get_pins -quiet $pin]
    if {[llength $sta_pin] != 1} {
      error "eco: no pin $pin in the database"
    }
    set iterm [sta::sta_to_db_pin $sta_pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    for {set i 0} {$i < $cells} {incr i} {
      lappend touched [[$iterm getNet] getName]
      set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $sta_pin -location $location -buffer_name hold -net_name net]
      set inst [sta::sta_to_db_inst $buffer]
      if {$inst eq "NULL"} {
        error "eco: insert_buffer gave no cell at $pin"
      }
      lappend inserted $inst
      lappend touched [[$iterm getNet] getName]
    }
  }
  puts "eco: [llength $inserted] delay cells inserted"

  # Legalize the new cells, then unlock the rest
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Destroy the wires of every net whose pins changed, so that the router lays them again
  set touched [lsort -unique $touched]
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name vanished"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $touched] nets to route again"

  # Route the touched nets globally
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
} else {
  puts "eco: nothing to insert"
}

# Put decap in the free sites, and plain fill where none fits
# Decap goes in after the last placement change, because the legalizer cannot move cells past spacer cells, and before
# the last detailed route, because its M1 shapes can break spacing to wires that were laid without it.
filler_placement [concat $decap_cells $fill_cells]
check_placement -verbose
global_connect
set decaps 0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $decap_cells} {
    incr decaps
    set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
puts [format "eco: %d decap cells, %.1f um2" $decaps $decap_area]

# Take up every signal and clock wire, keeping the guides, and route in detail again
# The router keeps each pin's access points from the first route, and a decap beside a pin can leave it none (DRT-1231), so every pin is accessed anew.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets taken up"
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/maze.log \
  -droute_end_iter $route_iterations -drc_report_iter_step 10 -verbose 1

# Check antennas, unrouted nets and violations as the route stage does
set antenna_violations [check_antennas -report_file $out/antenna.rpt]
if {$antenna_violations} {
  error "eco: $antenna_violations antenna violations and no diode to repair them"
}
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
set violations [expr {[file exists $out/route_drc.rpt] ? [regexp -all {violation type} [read [open $out/route_drc.rpt]]] : 0}]
puts "eco: $violations violations left by the router"

report_design_area
write_db $out/eco.odb
puts "eco: written $out/eco.odb"
if {$violations} {
  error "eco: $violations violations left by the router, see $out/route_drc.rpt"
}
