# Mesquite layout metrics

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

set failures 0

# Print one figure against its limit and count failures
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts [format "layout_metrics: %-4s %s" PASS $text]
  } else {
    puts [format "layout_metrics: %-4s %s" FAIL $text]
    incr failures
  }
}

# Open the database
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "layout_metrics: FAIL no readable database in ODB"
  exit 1
}
puts "layout_metrics: reading $::env(ODB)"
source flow/settings.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum areas by kind
# Fill and decap fill space rather than use it, and spares are counted apart from the cells that serve the function.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set hold_area 0.0
set spare_area 0.0
set decap_area 0.0
set fill_area 0.0
set cells 0
set slvt_cells 0
set hold_buffers 0
set macros 0
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match -nocase {DECAP*} $master_name]} {
    set decap_area [expr {$decap_area + $area}]
  } elseif {$type eq "CORE_SPACER" || [string match -nocase {FILLER*} $master_name]} {
    set fill_area [expr {$fill_area + $area}]
  } elseif {[string match {spare_*} [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    lappend spares $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match {*_SL} $master_name]} {
      incr slvt_cells
    }
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_buffers
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "layout_metrics: core %.1f um2, %d cells %.1f um2, %d spares %.1f um2, taps %.1f um2, %d macros %.1f um2" \
  $core_area $cells $cell_area [llength $spares] $spare_area $tap_area $macros $macro_area]

# Check utilization of cells, spares, taps and macros over the core
# Hold it within 4 points of the 54% target, because the outline is fixed from the synthesized area and repair, the clock tree and hold buffers add cells afterwards.
set utilization [expr {100.0 * ($cell_area + $spare_area + $tap_area + $macro_area) / $core_area}]
set utilization_without [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set utilization_low [limit UTILIZATION_MIN_PCT 50 min]
set utilization_high [limit UTILIZATION_MAX_PCT 58 max]
verdict [expr {$macros == 10 && $utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "utilization %.2f%% with spares, %.2f%% without (limit %.0f to %.0f%%, target 54%%, %d of 10 macros)" \
    $utilization $utilization_without $utilization_low $utilization_high $macros]

# Report decap and fill against the free sites of the rows
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set free_area [expr {$row_area - $cell_area - $spare_area - $tap_area}]
set decap_share [expr {$free_area > 0 ? 100.0 * $decap_area / $free_area : 0.0}]
set fill_share [expr {$free_area > 0 ? 100.0 * $fill_area / $free_area : 0.0}]
puts [format "layout_metrics: rows %.1f um2, free sites %.1f um2 hold decap %.1f um2 (%.1f%%) and fill %.1f um2 (%.1f%%), %.1f um2 left open" \
  $row_area $free_area $decap_area $decap_share $fill_area $fill_share [expr {$free_area - $decap_area - $fill_area}]]
verdict [expr {$decap_area > 0 && abs($free_area - $decap_area - $fill_area) < 0.01}] \
  [format "decap %.1f%% of the free sites, and every free site holds decap or fill" $decap_share]

# Check the SLVT share of cells
set slvt_limit [limit SLVT_MAX_PCT 28 max]
set slvt_share [expr {$cells ? 100.0 * $slvt_cells / $cells : 100.0}]
verdict [expr {$cells > 0 && $slvt_share <= $slvt_limit}] \
  [format "SLVT cells %.2f%% (%d of %d cells without spares, fill and decap, limit %.0f%%)" $slvt_share $slvt_cells $cells $slvt_limit]

# Check the hold-buffer share of cell area
# Find hold buffers by the names that repair_timing -hold gives them (hold and a number).
set hold_limit [limit HOLD_MAX_PCT 8 max]
set hold_share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
verdict [expr {$cell_area > 0 && $hold_share < $hold_limit}] \
  [format "hold buffers %.2f%% of cell area without spares, fill and decap (%d buffers, %.1f um2, limit under %.0f%%)" $hold_share $hold_buffers $hold_area $hold_limit]

# List the scan flops that the chains must cover, leaving the spare flops out by name
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match {SDF*} [[$inst getMaster] getName]]} {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match {spare_*} $name]} {
      dict set spare_flops $name 1
    } else {
      dict set scan_flops $name 1
    }
  }
}

# Read the chain file
# A chain line (chain NAME flops N lockups L ...) is followed by one line a cell (POSITION KIND INSTANCE CLOCK PARITY).
set chain_limit [limit CHAINS_MAX 24 max]
set balance_limit [limit CHAIN_BALANCE_MAX_PCT 2 max]
set chain_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "build/flow/scan/chains.txt"}]
set lengths {}
set counted {}
set chained {}
set unreadable {}
set chain ""
if {[file readable $chain_file]} {
  set channel [open $chain_file]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[lindex $line 0] eq "chain" && [lindex $line 2] eq "flops" && [string is integer -strict [lindex $line 3]] && ![dict exists $lengths [lindex $line 1]]} {
      set chain [lindex $line 1]
      dict set lengths $chain [lindex $line 3]
      dict set counted $chain 0
    } elseif {[llength $line] == 5 && $chain ne "" && [lindex $line 1] eq "flop"} {
      dict incr counted $chain
      dict set chained [lindex $line 2] 1
    } elseif {[llength $line] == 5 && $chain ne "" && [lindex $line 1] eq "lockup"} {
      continue
    } else {
      lappend unreadable $line
    }
  }
  close $channel
}
dict for {chain length} $lengths {
  if {[dict get $counted $chain] != $length} {
    lappend unreadable "chain $chain lists [dict get $counted $chain] flops for $length"
  }
}

# Check chain count, balance and coverage
if {![file readable $chain_file]} {
  verdict 0 "scan chains could not be checked: $chain_file is missing (limit $chain_limit chains within $balance_limit%)"
} elseif {[llength $unreadable] || [dict size $lengths] == 0} {
  verdict 0 "scan chains could not be checked: [llength $unreadable] unreadable lines in $chain_file, first '[lindex $unreadable 0]'"
} else {
  set values [dict values $lengths]
  set shortest [tcl::mathfunc::min {*}$values]
  set longest [tcl::mathfunc::max {*}$values]
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  verdict [expr {[dict size $lengths] <= $chain_limit}] \
    [format "scan chains %d (limit %d)" [dict size $lengths] $chain_limit]

  # Measure the spread against the shortest chain, the stricter reading of within 2% of each other
  verdict [expr {$spread <= $balance_limit}] \
    [format "scan chain lengths %d to %d, spread %.2f%% of the shortest (limit %.0f%%)" $shortest $longest $spread $balance_limit]

  # Match the chains to this database, so that a stale chain file fails
  set unchained 0
  foreach name [dict keys $scan_flops] {
    if {![dict exists $chained $name]} {
      incr unchained
    }
  }
  set foreign 0
  foreach name [dict keys $chained] {
    if {![dict exists $scan_flops $name]} {
      incr foreign
    }
  }
  set chained_spares 0
  foreach name [dict keys $spare_flops] {
    if {[dict exists $chained $name]} {
      incr chained_spares
    }
  }
  verdict [expr {$unchained == 0 && $foreign == 0 && $chained_spares == 0}] \
    [format "scan chains hold %d flops, %d of the database's %d scan flops are on no chain, %d chain flops are not in the database, %d of %d spare flops are on a chain" \
      [dict size $chained] $unchained [dict size $scan_flops] $foreign $chained_spares [dict size $spare_flops]]
}

# Group the spares by cluster
set clusters [dict create]
set misnamed {}
foreach inst $spares {
  if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> cluster role]} {
    dict set clusters $cluster $role $inst
  } else {
    lappend misnamed [$inst getName]
  }
}
set roles {tielo}
foreach {cell role} $spare_cells {
  lappend roles $role
}

# Read the spare use table of a metal-only ECO, or none for the base layout
# A used gate must match its row exactly, and every spare that no row names must still be tied, open and dont_touch.
if {![info exists ::env(SPARE_USE)]} {
  puts "layout_metrics: FAIL SPARE_USE names no spare use table (none for the base layout)"
  exit 1
}
set used_gates [dict create]
set used_clusters [dict create]
if {$::env(SPARE_USE) ne "none"} {
  if {![file readable $::env(SPARE_USE)]} {
    puts "layout_metrics: FAIL cannot read the spare use table $::env(SPARE_USE)"
    exit 1
  }
  set handle [open $::env(SPARE_USE)]
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    # Split on blanks, since a list read would take the backslashes of escaped net names
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 5} {
      puts "layout_metrics: FAIL cannot read the spare use row '$line'"
      exit 1
    }
    lassign $fields spare cluster function inputs output
    if {$spare eq "-"} {
      continue
    }
    dict set used_clusters [scan $cluster %d] 1
    if {$function ne "tie_low"} {
      dict set used_gates $spare [list $inputs $output]
    }
  }
  close $handle
  puts "layout_metrics: spare use table $::env(SPARE_USE) with [dict size $used_gates] gates in [dict size $used_clusters] clusters"
}

# Check each cluster's mix, its ties and open outputs, and its flops' clocks
# A flop's clock is traced through the tree's buffers and clock gates to a port.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set faults {}
set used_count 0
set spare_clock_counts [dict create]
set centers {}
set farthest_member 0.0
dict for {cluster members} $clusters {
  foreach role $roles {
    if {![dict exists $members $role]} {
      lappend faults "cluster $cluster has no $role"
    }
  }
  if {![dict exists $members tielo]} {
    continue
  }
  set tie [dict get $members tielo]
  set tie_net [[$tie findITerm L] getNet]
  set used_cluster [dict exists $used_clusters [scan $cluster %d]]
  if {$tie_net eq "NULL" || [$tie isDoNotTouch] == $used_cluster || [$tie_net isDoNotTouch] == $used_cluster} {
    lappend faults "[$tie getName] drives no net, or its dont_touch does not match its use"
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  dict for {role inst} $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    if {$role eq "tielo"} {
      continue
    }
    set flop [string match {SDF*} [[$inst getMaster] getName]]
    if {[dict exists $used_gates [$inst getName]]} {
      incr used_count
      lassign [dict get $used_gates [$inst getName]] inputs output
      set found {}
      set found_output ""
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} {
          continue
        }
        if {[$iterm isInputSignal]} {
          lappend found [[$iterm getMTerm] getName]=[$net getName]
        } else {
          set found_output [$net getName]
        }
      }
      if {[lsort $found] ne [lsort [split $inputs ,]] || $found_output ne $output} {
        lappend faults "[$inst getName] is connected as [join $found ,] to $found_output, not as its row says"
      }
      if {[$inst isDoNotTouch]} {
        lappend faults "[$inst getName] is used and still dont_touch"
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$flop && $pin eq "CLK"} {
        set clock [clock_port $net]
        if {$clock ni $spare_clocks} {
          lappend faults "[$inst getName] is clocked from '$clock'"
        }
        dict incr spare_clock_counts $clock
      } elseif {[$iterm isInputSignal]} {
        if {$net ne $tie_net} {
          lappend faults "[$inst getName]/$pin is not tied to its cluster's tie"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend faults "[$inst getName]/$pin drives a load"
      }
    }
    if {$flop == [$inst isDoNotTouch]} {
      lappend faults "[$inst getName] is [expr {$flop ? {a dont_touch flop} : {a gate without dont_touch}}]"
    }
  }
  set center [list [expr {$sum_x / [dict size $members]}] [expr {$sum_y / [dict size $members]}]]
  lappend centers $center
  dict for {role inst} $members {
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - [lindex $center 0], ([$box yMin] + [$box yMax]) / 2.0 - [lindex $center 1]) / $dbu}]
    if {$distance > $farthest_member} {
      set farthest_member $distance
    }
  }
}
set spare_share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
set clock_text [join [lmap {clock count} $spare_clock_counts {format "%d on %s" $count $clock}] ", "]
verdict [expr {[dict size $clusters] > 0 && [llength $misnamed] == 0 && [llength $faults] == 0 && $used_count == [dict size $used_gates]}] \
  [format "spares: %d clusters, %d cells (%.1f um2, %.2f%% of cell area), %d used as the table says, flops %s, %d faults%s" \
    [dict size $clusters] [llength $spares] $spare_area $spare_share $used_count $clock_text [expr {[llength $faults] + [llength $misnamed]}] \
    [expr {[llength $faults] ? ", first: [lindex $faults 0]" : ""}]]
verdict [expr {$spare_share >= 0.8 && $spare_share <= 1.5}] \
  [format "spare area %.2f%% of cell area (limit 0.8 to 1.5%%, about 1%%)" $spare_share]

# Check cluster membership and the distance from every cell to its nearest cluster
set member_limit [limit SPARE_MEMBER_MAX_UM 5 max]
verdict [expr {[llength $centers] > 0 && $farthest_member <= $member_limit}] \
  [format "spare cluster members lie within %.2f um of their cluster's centre (limit %.0f um)" $farthest_member $member_limit]
set distance_limit [limit SPARE_DISTANCE_MAX_UM 20 max]
set farthest 0.0
set farthest_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match {spare_*} [$inst getName]]
      || [string match -nocase {DECAP*} [$master getName]] || [string match -nocase {FILLER*} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  foreach center $centers {
    set distance [expr {hypot([lindex $center 0] - $x, [lindex $center 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest ne "" && $nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
set farthest [expr {$farthest / $dbu}]
verdict [expr {[llength $centers] > 0 && $farthest <= $distance_limit}] \
  [format "farthest cell %.2f um from a spare cluster's centre (%s, limit %.0f um)" $farthest $farthest_name $distance_limit]

# Report the verdict
if {$failures} {
  puts "layout_metrics: $failures checks failed"
  exit 1
}
puts "layout_metrics: all checks passed"
exit 0
