# Mesquite floorplan check

source flow/settings.tcl
source constraints/pin_order.tcl
read_db $::env(PLACED)
set block [ord::get_db_block]
set failures 0

# Report one result and count failures
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "check_floorplan: pass  $text"
  } else {
    puts "check_floorplan: FAIL  $text"
    incr failures
  }
}

proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc near {a b {tolerance 0.0005}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Read the outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Check the 3:2 outline with its long edge west
verdict [expr {abs($core_height / $core_width - $core_aspect) < 0.02}] \
  [format "core %.3f x %.3f um, aspect %.3f (target %.2f, long edge west)" $core_width $core_height [expr {$core_height / $core_width}] $core_aspect]

# Check utilization of cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set taps 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "utilization %.1f%% (target %.0f%% within %.0f points)" [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# Index macros by master and by the index in their names
set window {}
set log {}
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $window_macro && [regexp {(\d+)\D*$} [$inst getName] -> index]} {
    dict set window $index $inst
  } elseif {$master_name eq $log_macro} {
    lappend log $inst
  }
}
verdict [expr {[dict size $window] == 8 && [llength $log] == 2 && [llength $macros] == 10}] \
  "macros: [dict size $window] window RAMs, [llength $log] log RAMs, [llength $macros] in all"

# Read a macro's box in microns
proc box {inst} {
  set bbox [$inst getBBox]
  return [list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]]
}

# Check orientation, status and grid of each window RAM
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set m4_origin [microns [lindex [$m4_grid getGridY] 0]]
set m4_pitch [microns [expr {[lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]}]]
proc pins_on_track {inst} {
  global m4_origin m4_pitch
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set center [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set offset [expr {fmod($center - $m4_origin, $m4_pitch)}]
    if {$offset > 0.0005 && $offset < $m4_pitch - 0.0005} {
      return 0
    }
  }
  return 1
}
foreach position [lsort -integer [dict keys $window]] {
  set inst [dict get $window $position]
  set wanted [expr {$position % 2 == 0 ? "MY" : "R0"}]
  lassign [box $inst] x1 y1 x2 y2
  verdict [expr {[$inst getOrient] eq $wanted && [$inst getPlacementStatus] in {FIRM LOCKED} && [pins_on_track $inst]}] \
    [format "window RAM %d %s (wanted %s), %s, at %.3f %.3f, pins on M4 tracks" $position [$inst getOrient] $wanted [$inst getPlacementStatus] $x1 $y1]
}
foreach inst $log {
  lassign [box $inst] x1 y1 x2 y2
  verdict [expr {[$inst getOrient] eq "R0" && [$inst getPlacementStatus] in {FIRM LOCKED} && [pins_on_track $inst] && [near $x2 $core_right]}] \
    [format "log RAM %s %s, %s, flush east at %.3f, pins facing west on M4 tracks" [$inst getName] [$inst getOrient] [$inst getPlacementStatus] $x2]
}

# Check the rows of window RAMs: the top row flush north, pairs facing across their channels
if {[dict size $window] == 8} {
  foreach row {0 1} {
    set boxes [lmap position [list [expr {4 * $row}] [expr {4 * $row + 1}] [expr {4 * $row + 2}] [expr {4 * $row + 3}]] {box [dict get $window $position]}]
    set level [lindex $boxes 0 1]
    set same_level [expr {[lsearch -all -inline -not -exact [lmap b $boxes {format %.3f [lindex $b 1]}] [format %.3f $level]] eq ""}]
    set west_to_east [expr {[lindex $boxes 0 0] < [lindex $boxes 1 0] && [lindex $boxes 1 0] < [lindex $boxes 2 0] && [lindex $boxes 2 0] < [lindex $boxes 3 0]}]
    verdict [expr {$same_level && $west_to_east}] "window row $row holds positions [expr {4 * $row}] to [expr {4 * $row + 3}] west to east at one level"
    foreach pair {0 1} {
      set channel [expr {[lindex $boxes [expr {2 * $pair + 1}] 0] - [lindex $boxes [expr {2 * $pair}] 2]}]
      verdict [near $channel $pair_channel 0.06] [format "window row %d pair %d channel %.3f um (target %.1f)" $row $pair $channel $pair_channel]
    }
    set pair_gap [expr {[lindex $boxes 2 0] - [lindex $boxes 1 2]}]
    verdict [expr {$pair_gap >= $macro_gap - 0.0005}] [format "window row %d gap between pairs %.3f um (at least %.1f)" $row $pair_gap $macro_gap]
    if {$row == 0} {
      verdict [near [lindex $boxes 0 3] $core_top] [format "window row 0 flush with the north edge (top %.3f, core %.3f)" [lindex $boxes 0 3] $core_top]
      set top_row_bottom [lindex $boxes 0 1]
      set top_row_top [lindex $boxes 0 3]
    } else {
      set row_gap [expr {$top_row_bottom - [lindex $boxes 0 3]}]
      verdict [expr {$row_gap >= $macro_gap - 0.0005}] [format "gap between window rows %.3f um (at least %.1f)" $row_gap $macro_gap]
      set second_row_bottom [lindex $boxes 0 1]
      set second_row_top [lindex $boxes 0 3]
    }
  }
}

# Check that no row runs under a macro or its halo
set overlaps 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    lassign [box $inst] x1 y1 x2 y2
    set rx1 [microns [$row_box xMin]]
    set ry1 [microns [$row_box yMin]]
    set rx2 [microns [$row_box xMax]]
    set ry2 [microns [$row_box yMax]]
    if {$rx1 < $x2 + [lindex $macro_halo 0] - 0.001 && $rx2 > $x1 - [lindex $macro_halo 0] + 0.001 && $ry1 < $y2 + [lindex $macro_halo 1] - 0.001 && $ry2 > $y1 - [lindex $macro_halo 1] + 0.001} {
      incr overlaps
    }
  }
}
verdict [expr {$overlaps == 0}] "no row inside a macro halo of [lindex $macro_halo 0] x [lindex $macro_halo 1] um ($overlaps found)"

# Check taps in the pair channels and soft blockages over the other gaps only
if {[dict size $window] == 8} {
  foreach position {0 2 4 6} {
    lassign [box [dict get $window $position]] x1 y1 x2 y2
    lassign [box [dict get $window [expr {$position + 1}]]] x3 y3 x4 y4
    set channel_taps 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        continue
      }
      lassign [box $inst] tx1 ty1 tx2 ty2
      if {$tx1 >= $x2 && $tx2 <= $x3 && $ty1 >= $y1 && $ty2 <= $y2} {
        incr channel_taps
      }
    }
    set blocked 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[microns [$area xMin]] < $x3 && [microns [$area xMax]] > $x2 && [microns [$area yMin]] < $y2 && [microns [$area yMax]] > $y1} {
        incr blocked
      }
    }
    verdict [expr {$channel_taps > 0 && $blocked == 0}] "pair channel beside window RAM $position: $channel_taps taps, $blocked blockages"
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  incr soft [$blockage isSoft]
}
verdict [expr {$soft >= 3}] "$soft soft blockages over the gaps between pairs and rows"

# Check each pin's edge, layer and order
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] [[$pin_box getTechLayer] getName]]
}
set die_left [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
foreach {edge pins layer} [list west $west_pins $pin_layer_west south $south_pins $pin_layer_south] {
  set misplaced {}
  set previous ""
  foreach name $pins {
    set place [pin_place $name]
    if {$place eq ""} {
      lappend misplaced "$name missing"
      continue
    }
    lassign $place x y pin_layer
    set on_edge [expr {$edge eq "west" ? abs($x - $die_left) < 0.2 : abs($y - $die_bottom) < 0.2}]
    set along [expr {$edge eq "west" ? -$y : $x}]
    if {!$on_edge || $pin_layer ne $layer || ($previous ne "" && $along <= $previous)} {
      lappend misplaced $name
    }
    set previous $along
  }
  verdict [expr {[llength $misplaced] == 0}] "[llength $pins] $edge pins on $layer in order ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}])"
}

# Check that symbol pins sit level with their window RAM rows
if {[info exists second_row_top]} {
  set off_level 0
  for {set bit 0} {$bit < 256} {incr bit} {
    set y [lindex [pin_place "sym_data\[$bit\]"] 1]
    if {$bit < 128 ? ($y < $top_row_bottom || $y > $top_row_top) : ($y < $second_row_bottom || $y > $second_row_top)} {
      incr off_level
    }
  }
  verdict [expr {$off_level == 0}] "symbol positions 0 to 3 level with the top window row, 4 to 7 with the second ($off_level off level)"
}

# Check routing layers: signals up to M7, supplies on M8 and M9
set supply_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire_box [$swire getWires] {
      if {[$wire_box isVia]} {
        continue
      }
      dict set supply_layers [[$wire_box getTechLayer] getName] 1
    }
  }
}
set top_signal [lindex [split $signal_layers -] end]
verdict [expr {$top_signal eq "M7" && [dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
  "signal layers $signal_layers, supply straps on [lsort [dict keys $supply_layers]]"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia] == 0 && [[$shape getTechLayer] getRoutingLevel] > 7} {
        incr high_wires
      }
    }
  }
}
verdict [expr {$high_wires == 0}] "no signal wire above M7 ($high_wires found)"

# Read a limit, which a variable of the same name may tighten but never relax
proc limit {name default bound} {
  if {![info exists ::env($name)]} {
    return $default
  }
  if {$bound eq "max"} {
    return [expr {min($::env($name), $default)}]
  }
  return [expr {max($::env($name), $default)}]
}

# Read the scan settings in an interpreter of their own
# The flow's settings are sourced there with SCAN_SETTINGS in place of the scan file, so that a setting the copy lacks is found missing instead of being taken from the settings read above.
set scan_file [expr {[info exists ::env(SCAN_SETTINGS)] ? $::env(SCAN_SETTINGS) : "flow/settings/scan.tcl"}]
set scan_reads 0
proc settings_source {reader file} {
  global scan_file scan_reads
  if {$file eq "flow/settings/scan.tcl"} {
    set file $scan_file
    incr scan_reads
  }
  $reader eval [list tcl_source $file]
}
set reader [interp create]
$reader eval {rename source tcl_source}
$reader alias source settings_source $reader
set scan_problems {}
if {![file readable $scan_file]} {
  lappend scan_problems "no readable scan settings at $scan_file"
} elseif {[catch {$reader eval {source flow/settings.tcl}} message]} {
  lappend scan_problems "reading the settings with $scan_file failed: $message"
} elseif {$scan_reads != 1} {
  lappend scan_problems "the flow settings read the scan settings $scan_reads times, expected once"
}

# Take the settings that decide the chains
if {[llength $scan_problems] == 0} {
  foreach name {scan_chains scan_clock_order scan_off_clocks} {
    if {![$reader eval [list info exists $name]]} {
      lappend scan_problems "$scan_file sets no $name"
    } else {
      dict set scan_settings $name [$reader eval [list set $name]]
    }
  }
}
interp delete $reader
if {[llength $scan_problems] == 0} {
  if {![string is integer -strict [dict get $scan_settings scan_chains]] || [dict get $scan_settings scan_chains] < 1} {
    lappend scan_problems "scan_chains '[dict get $scan_settings scan_chains]' is no chain count"
  }
  if {![string is list [dict get $scan_settings scan_clock_order]] || [llength [dict get $scan_settings scan_clock_order]] == 0} {
    lappend scan_problems "scan_clock_order '[dict get $scan_settings scan_clock_order]' names no clocks"
  }
  if {![string is list [dict get $scan_settings scan_off_clocks]]} {
    lappend scan_problems "scan_off_clocks '[dict get $scan_settings scan_off_clocks]' is no list of clocks"
  }
}

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Count the flops that the stitch puts on chains
# Spare flops are left out by name and flops of the off clocks by their clock port, as the stitch does.
if {[llength $scan_problems] == 0} {
  set chain_flops [dict create]
  set off_flops 0
  set spare_flops 0
  set unclocked {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match {spare_*} [$inst getName]]} {
      incr spare_flops
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set clock ""
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set clock [clock_root [$clock_pin getNet]]
    }
    if {$clock eq ""} {
      lappend unclocked [$inst getName]
    } elseif {$clock in [dict get $scan_settings scan_off_clocks]} {
      incr off_flops
    } else {
      dict incr chain_flops $clock
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $chain_flops]]
  puts [format "check_floorplan: %d scan flops for the chains (%s), %d spare and %d on %s left off" $total \
    [join [lmap {clock count} $chain_flops {format "%d on %s" $count $clock}] ", "] $spare_flops $off_flops [join [dict get $scan_settings scan_off_clocks] {, }]]

  # Fail where the stitch would stop
  if {[llength $unclocked]} {
    lappend scan_problems "[llength $unclocked] scan flops have no clock port, first [lindex $unclocked 0]"
  }
  foreach clock [dict keys $chain_flops] {
    if {$clock ni [dict get $scan_settings scan_clock_order]} {
      lappend scan_problems "$clock has [dict get $chain_flops $clock] scan flops and is not in scan_clock_order"
    }
  }
  foreach clock [dict get $scan_settings scan_clock_order] {
    if {![dict exists $chain_flops $clock]} {
      lappend scan_problems "scan_clock_order names $clock, which has no scan flops"
    }
  }
  if {$total < [dict get $scan_settings scan_chains]} {
    lappend scan_problems "$total scan flops for [dict get $scan_settings scan_chains] chains"
  }
}

# Check the chain count and the lengths that the stitch cuts
set chain_limit [limit CHAINS_MAX 24 max]
set balance_limit [limit CHAIN_BALANCE_MAX_PCT 2 max]
if {[llength $scan_problems]} {
  verdict 0 "scan chains could not be checked: [join $scan_problems {; }] (limit $chain_limit chains within $balance_limit%)"
} else {
  set chains [dict get $scan_settings scan_chains]
  verdict [expr {$chains <= $chain_limit}] [format "scan chains %d (limit %g), set in %s" $chains $chain_limit $scan_file]
  set lengths {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    lappend lengths [expr {$end - $start}]
    set start $end
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  verdict [expr {$spread <= $balance_limit}] \
    [format "scan chain lengths %d to %d from %d flops, spread %.2f%% of the shortest (limit %g%%)" $shortest $longest $total $spread $balance_limit]
}

if {$failures} {
  puts "check_floorplan: FAILED $failures checks"
  exit 1
}
puts "check_floorplan: PASSED"
