# Mesquite spare cells

# Spare clusters stand on a regular grid over the standard-cell rows. Each cluster's gate inputs and flop data,
# scan input and scan enable hang on a tie cell of its own, and every output stays open.
# Gates and ties are dont_touch. Flops stay free, because the tree builder must connect their clock pins.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the standard-cell rows
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]

# Find the macros and their halos
set keepouts {}
lassign $macro_halo halo_x halo_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  }
}
puts "spares: [llength $rows] rows, [llength $keepouts] macros with halos"

# Size the cluster from its masters
set masters {}
set cluster_width 0
set widest 0
set cluster_area 0.0
foreach {cell role} $spare_cells {
  set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavor]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_$spare_flavor"
  }
  lappend masters $master $role
  incr cluster_width [$master getWidth]
  set widest [expr {max($widest, [$master getWidth])}]
  set cluster_area [expr {$cluster_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set tie_master [$db findMaster ${spare_tie}_ASAP7_75t_$spare_flavor]
incr cluster_width [$tie_master getWidth]
set cluster_area [expr {$cluster_area + [microns [$tie_master getWidth]] * [microns [$tie_master getHeight]]}]
set row_width [expr {$cluster_width / 2 + $widest}]

# Check a point against the macro halos
proc in_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Find the nearest row start for a cluster laid in two rows
proc nearest_site {x y} {
  set best ""
  set best_distance 0
  foreach row $::rows {
    lassign $row x1 y1 x2 y2
    if {$x2 - $x1 < $::row_width} {
      continue
    }
    set left [expr {min(max($x - $::row_width / 2, $x1), $x2 - $::row_width)}]
    set center [expr {$left + $::row_width / 2}]
    set distance [expr {hypot($center - $x, $y1 + $::row_height - $y)}]
    if {[in_keepout $center $y1] || [in_keepout $center [expr {$y1 + $::row_height}]]} {
      continue
    }
    if {$best eq "" || $distance < $best_distance} {
      set best [list $left $y1]
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Lay the grid over the core and move each point to the nearest rows outside the halos
set core [$block getCoreArea]
set columns [expr {int(ceil([microns [$core dx]] / $spare_pitch))}]
set lines [expr {int(ceil([microns [$core dy]] / $spare_pitch))}]
set step_x [expr {[$core dx] / double($columns)}]
set step_y [expr {[$core dy] / double($lines)}]
set sites {}
set dropped 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($line + 0.5) * $step_y)}]
    lassign [nearest_site $x $y] site distance
    if {$site eq "" || $distance > $spare_snap * $dbu} {
      puts [format "spares: grid point (%.2f, %.2f) has no rows within %.1f um, dropped" [microns $x] [microns $y] $spare_snap]
      incr dropped
      continue
    }
    lappend sites $site
  }
}
puts [format "spares: %d by %d grid at %.2f by %.2f um, %d clusters, %d points dropped" \
  $columns $lines [microns $step_x] [microns $step_y] [llength $sites] $dropped]

# Find the clock port behind a register's clock pin, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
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
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# List the scan registers by clock and place
set registers {}
foreach inst [$block getInsts] {
  if {![string match {SDF*} [[$inst getMaster] getName]] || [string match {spare_*} [$inst getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock in $spare_clocks} {
    lassign [$inst getLocation] x y
    lappend registers [list $x $y $clock]
  }
}
if {![llength $registers]} {
  error "spares: no scan register on [join $spare_clocks {, }]"
}

# Take the clock of most of the nearest registers
proc local_clock {x y} {
  set nearest {}
  foreach register $::registers {
    lassign $register rx ry clock
    lappend nearest [list [expr {abs($rx - $x) + abs($ry - $y)}] $clock]
  }
  set votes [dict create]
  foreach item [lrange [lsort -integer -index 0 $nearest] 0 [expr {$::spare_clock_votes - 1}]] {
    dict incr votes [lindex $item 1]
  }
  set best ""
  dict for {clock count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} {
      set best $clock
    }
  }
  return $best
}

# Place each cluster in two rows, ties first, and tie every input
set counts [dict create]
set held {}
set cluster 0
foreach site $sites {
  lassign $site left bottom
  set prefix [format "spare_%02d" $cluster]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo]
  $tie setLocation $left $bottom
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  [$tie findITerm L] connect $tie_net
  set x [expr {$left + [$tie_master getWidth]}]
  set y $bottom
  set clock [local_clock [expr {$left + $row_width / 2}] [expr {$bottom + $row_height}]]
  foreach {master role} $masters {
    if {$x + [$master getWidth] > $left + $row_width && $y == $bottom} {
      set x $left
      set y [expr {$bottom + $row_height}]
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      if {$pin eq "CLK"} {
        $iterm connect [[$block findBTerm $clock] getNet]
      } else {
        $iterm connect $tie_net
      }
    }
    if {[string match {SDF*} [$master getName]]} {
      dict incr counts "flops on $clock"
    } else {
      lappend held $inst
      dict incr counts gates
    }
  }
  lappend held $tie $tie_net
  incr cluster
}

# Connect the supplies before dont_touch, which global_connect skips
global_connect
foreach object $held {
  $object setDoNotTouch 1
}
set spare_area [expr {$cluster * $cluster_area}]
puts [format "spares: %d clusters of %d cells and a tie, %.3f um2 each, %.1f um2 in all" \
  $cluster [expr {[llength $masters] / 2}] $cluster_area $spare_area]
dict for {kind count} $counts {
  puts "spares: $count $kind"
}

# Measure the distance from each standard cell to the nearest cluster
set centers {}
for {set index 0} {$index < $cluster} {incr index} {
  set sum_x 0.0
  set sum_y 0.0
  set members 0
  foreach inst [$block getInsts] {
    if {[string match [format "spare_%02d_*" $index] [$inst getName]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr members
    }
  }
  lappend centers [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
}
set farthest 0.0
set farthest_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match {spare_*} [$inst getName]]} {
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
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
puts [format "spares: farthest cell %.2f um from a cluster (%s)" [microns $farthest] $farthest_name]
