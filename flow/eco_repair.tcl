# Mesquite hold and slew repair on the routed database

source flow/common.tcl
set out $::env(STAGE_DIR)
set timing $::env(TIMING)
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
    error "eco_repair: no endpoint lists match $pattern"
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
set hold_slacks [read_slacks $timing/*_hold.txt]
set setup_slacks [read_slacks $timing/*_setup.txt]

# Read the pins over their slew limit in any mode and corner
set slew_pins [dict create]
foreach file [lsort [glob -nocomplain $timing/*_slew.txt]] {
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line pin limit slew
    dict set slew_pins $pin $slew
  }
  close $handle
}

# Plan delay cells by the rules of the first pass
set hold_target 5.0
set hold_guard 3.0

# Take pins up to 1 ps above the target too where they lie within 10 um of a pin under it
# Routing the repaired nets again moves their neighbours' hold slack by a fraction of a ps, and took wd_in[14] of window SRAM 7 from 5.05 to 4.77 ps, 1.6 um from the repaired wd_in[11]. A pin far from every repair keeps its slack, and each repair routes nets again among held wires, which the router does not always finish.
set reroute_allowance 1.0
set neighbour_reach [expr {10.0 * $dbu}]
set delay_cell BUFx2_ASAP7_75t_R
set cell_hold_delay 10.0
set cell_setup_delay 45.0
set setup_margin 20.0
set setup_listed 400.0
set longest_chain 8
proc pin_centre {pin} {
  set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set missed {}
set near {}
foreach pin [lsort [dict keys $hold_slacks]] {
  set slack [dict get $hold_slacks $pin]
  if {$slack < $hold_target} {
    lappend missed $pin
  } elseif {$slack < $hold_target + $reroute_allowance && [string first / $pin] >= 0} {
    lappend near $pin
  }
}
set centres {}
foreach pin $missed {
  if {[string first / $pin] >= 0} {
    lappend centres [pin_centre $pin]
  }
}
set candidates $missed
foreach pin $near {
  lassign [pin_centre $pin] x y
  foreach centre $centres {
    lassign $centre other_x other_y
    if {abs($x - $other_x) + abs($y - $other_y) <= $neighbour_reach} {
      lappend candidates $pin
      break
    }
  }
}
puts "eco_repair: [llength $missed] endpoints under $hold_target ps of hold, [expr {[llength $candidates] - [llength $missed]}] of [llength $near] under [expr {$hold_target + $reroute_allowance}] ps beside them"
set plan {}
set unfixed {}
foreach pin [lsort $candidates] {
  set slack [dict get $hold_slacks $pin]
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
    puts [format "eco_repair: %s hold %.1f ps, setup %.1f ps, %d delay cells" $pin $slack $room $cells]
  }
}
puts "eco_repair: [expr {[llength $plan] / 2}] endpoints to repair, [llength $unfixed] that delay cells cannot repair"

# Plan a buffer for each net over its slew limit, driving the loads far from the driver from halfway along
# A long net from a weak driver is the usual cause, and splitting the wire cuts the slew at both ends.
set slew_buffer BUFx4_ASAP7_75t_R
set far_reach [expr {round(20.0 * $dbu)}]
set slew_plan {}
set slew_nets {}
foreach pin [lsort [dict keys $slew_pins]] {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  if {$net eq "NULL" || [$net getName] in $slew_nets} {
    continue
  }
  lappend slew_nets [$net getName]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    lappend unfixed "[$net getName] over its slew limit at $pin: no driving cell, which the ECO does not buffer"
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_reach} {
      lappend far $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far] == 0} {
    lappend unfixed "[$net getName] over its slew limit at $pin: no load farther than 20 um from its driver"
    continue
  }
  set x [expr {($driver_x + $sum_x / [llength $far]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $far]) / 2}]
  lappend slew_plan [$net getName] $far $x $y
  puts [format "eco_repair: %s from %s, %d of %d loads farther than 20 um, buffer at (%.1f, %.1f) um" [$net getName] \
    [[$driver getInst] getName] [llength $far] [llength $loads] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "eco_repair: [expr {[llength $slew_plan] / 4}] nets over their slew limit to buffer"
set handle [open $out/unfixed.txt w]
puts -nonewline $handle [join [concat $unfixed {""}] \n]
close $handle
if {[llength $unfixed]} {
  foreach line $unfixed {
    puts "eco_repair: cannot repair $line"
  }
}
if {[llength $plan] == 0 && [llength $slew_plan] == 0} {
  error "eco_repair: nothing to repair"
}

# Move each insertion point back along the buffers that drive only this endpoint, to the input whose net is shortest
# The inserted cells delay the same endpoint from any point of that chain. Only the net feeding that point is routed again, and a long net over the SRAMs, whose M6 is crowded, left shorts with the M6 straps when it was routed again alone.
proc net_span {net} {
  if {[llength [$net getBTerms]]} {
    return 1e12
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc single_load_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    return ""
  }
  set driver ""
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } elseif {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1 || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[$driver getInst] findITerm A]
}
set moved_plan {}
foreach {pin cells} $plan {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set best_pin $pin
  set best_span [net_span [$iterm getNet]]
  set endpoint_span $best_span
  for {set step 0} {$step < 16} {incr step} {
    set iterm [single_load_driver $iterm]
    if {$iterm eq "" || $iterm eq "NULL"} {
      break
    }
    set name "[[$iterm getInst] getName]/A"
    set span [net_span [$iterm getNet]]
    if {$span < $best_span && ![catch {get_pins $name} sta_pin] && [llength $sta_pin] == 1 && [sta::sta_to_db_pin $sta_pin] eq $iterm} {
      set best_pin $name
      set best_span $span
    }
  }
  lappend moved_plan $best_pin $cells
  if {$best_pin ne $pin} {
    puts [format "eco_repair: %s delayed at %s, whose net spans %.1f um against %.1f um at the endpoint" \
      $pin $best_pin [expr {$best_span / double($dbu)}] [expr {$endpoint_span / double($dbu)}]]
  }
}
set plan $moved_plan

# Clear the decap and fill around each new cell's place, so that the legalizer finds sites there
# The cleared sites are filled again by the finish stage with plain fill only, whose cells carry no shapes beside the routed pins.
set reach_x [expr {round(3.0 * $dbu)}]
set reach_y [expr {round(0.6 * $dbu)}]
set spacers [concat $decap_cells $fill_cells]
set cleared 0
set cleared_decap 0
proc clear_spacers {x y} {
  global block spacers decap_cells reach_x reach_y cleared cleared_decap
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $spacers} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $x - $reach_x || [$box xMin] > $x + $reach_x || [$box yMax] < $y - $reach_y || [$box yMin] > $y + $reach_y} {
      continue
    }
    if {$master in $decap_cells} {
      incr cleared_decap
    }
    odb::dbInst_destroy $inst
    incr cleared
  }
}
foreach {pin cells} $plan {
  set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
  clear_spacers [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach {name far x y} $slew_plan {
  clear_spacers $x $y
}
puts "eco_repair: $cleared decap and fill cells cleared ($cleared_decap decap)"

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
set touched {}
set inserted {}
foreach {pin cells} $plan {
  set sta_pin [get_pins $pin]
  set iterm [sta::sta_to_db_pin $sta_pin]
  set box [$iterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2 / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2 / double($dbu)}]]
  for {set i 0} {$i < $cells} {incr i} {
    lappend touched [[$iterm getNet] getName]
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $sta_pin -location $location -buffer_name hold -net_name net]
    set inst [sta::sta_to_db_inst $buffer]
    if {$inst eq "NULL"} {
      error "eco_repair: insert_buffer gave no cell at $pin"
    }
    lappend inserted $inst
    lappend touched [[$iterm getNet] getName]
  }
}
puts "eco_repair: [llength $inserted] delay cells inserted"

# Insert the slew buffers
set buffers 0
foreach {name far x y} $slew_plan {
  set load_pins {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {[sta::sta_to_db_pin $pin] in $far} {
      lappend load_pins $pin
    }
  }
  if {[llength $load_pins] != [llength $far]} {
    error "eco_repair: found [llength $load_pins] of the [llength $far] far loads of $name in the timer"
  }
  lappend touched $name
  set buffer [insert_buffer -buffer_cell $slew_buffer -load_pins $load_pins -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name slew -net_name net]
  set inst [sta::sta_to_db_inst $buffer]
  if {$inst eq "NULL"} {
    error "eco_repair: insert_buffer gave no cell on $name"
  }
  incr buffers
  lappend touched [[[$inst findITerm Y] getNet] getName]
}
puts "eco_repair: $buffers slew buffers inserted"

# Legalize the new cells, then unlock the rest
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Destroy the wires of every net whose pins changed, and route those nets among the held wires
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_repair: net $name vanished"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_repair: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $out/repair_congestion.rpt

# Take up the signal nets named by the router and those whose pins span a violation, widened by 1 um
proc take_up_violations {report} {
  global block dbu
  set reach [expr {round(1.0 * $dbu)}]
  set boxes {}
  set named {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)} $source -> name]} {
          lappend named $name [string map {\\ {}} $name]
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
        [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}]
    }
  }
  close $handle
  if {[llength $boxes] == 0} {
    error "eco_repair: no violation read from $report"
  }
  set taken 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set hit [expr {[$net getName] in $named}]
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {!$hit && [llength $xs]} {
      set net_x1 [tcl::mathfunc::min {*}$xs]
      set net_y1 [tcl::mathfunc::min {*}$ys]
      set net_x2 [tcl::mathfunc::max {*}$xs]
      set net_y2 [tcl::mathfunc::max {*}$ys]
      foreach {x1 y1 x2 y2} $boxes {
        if {$net_x1 <= $x2 && $net_x2 >= $x1 && $net_y1 <= $y2 && $net_y2 >= $y1} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  return [list [expr {[llength $boxes] / 4}] $taken]
}

# Route, and route again while the router stops on a pin without access point or leaves violations
# The router can stop on a pin of an untouched net beside the held wires (DRT-1231), and a planned net routed alone among held wires over the SRAMs was left with shorts. The nets involved are taken up as well, so that the router can move them too.
set route_attempts 5
for {set attempt 1} {1} {incr attempt} {
  file delete -force $out/repair_route_drc.rpt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/repair_route_drc.rpt -droute_end_iter $route_iterations -drc_report_iter_step 10 -verbose 1} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    if {$attempt == $route_attempts || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $text -> blocked_name blocked_pin]} {
      error "eco_repair: detailed route failed: $message"
    }
    set blocked [$block findInst $blocked_name]
    if {$blocked eq "NULL"} {
      error "eco_repair: the router names $blocked_name, which is not in the database"
    }
    set taken 0
    foreach iterm [$blocked getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr taken
    }
    puts "eco_repair: no access point on $blocked_name/$blocked_pin, its $taken signal nets taken up, route attempt [expr {$attempt + 1}]"
    continue
  }
  if {![file exists $out/repair_route_drc.rpt]} {
    error "eco_repair: the router wrote no violation report"
  }
  set handle [open $out/repair_route_drc.rpt]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
  if {$violations == 0 || $attempt == $route_attempts} {
    break
  }
  lassign [take_up_violations $out/repair_route_drc.rpt] boxes taken
  puts "eco_repair: $violations violations left by the router, $taken nets at $boxes places taken up, route attempt [expr {$attempt + 1}]"
}

# Check antennas, unrouted nets and violations as the route stage does
set antenna_violations [check_antennas -report_file $out/repair_antenna.rpt]
if {$antenna_violations} {
  error "eco_repair: $antenna_violations antenna violations and no diode to repair them"
}
if {![design_is_routed]} {
  error "eco_repair: nets are left unrouted"
}
puts "eco_repair: $violations violations left by the router"
write_db $out/repaired.odb
puts "eco_repair: written $out/repaired.odb"
if {$violations} {
  error "eco_repair: $violations violations left by the router, see $out/repair_route_drc.rpt"
}
