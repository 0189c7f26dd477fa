# Mesquite functional ECO: placement and global route

source flow/common.tcl
set out $::env(STAGE_DIR)
set prefix $::env(PREFIX)
read_db $::env(INPUT)
set block [ord::get_db_block]

# List the fill and decap, then take them out, so that the refill step can put back each cell that the ECO leaves room for
# The list holds what remove_fillers takes, every spacer cell that is not locked, and the listed cells are deleted here
# rather than by that command, so that the list and the removal cannot differ.
set handle [open $out/fill.txt w]
set listed [dict create fill 0 decap 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER" || [$inst getPlacementStatus] eq "LOCKED"} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $handle [list [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  dict incr listed [expr {[string match DECAP* [$master getName]] ? "decap" : "fill"}]
  odb::dbInst_destroy $inst
}
close $handle
puts "place: [dict get $listed fill] fill and [dict get $listed decap] decap cells listed and removed"

# Read the nets that the cone copy changed
set handle [open $::env(TOUCHED)]
set touched {}
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "place: net $name is not in the database"
  }
  lappend touched $net
}
close $handle

# Lock every placed cell, so that legalization moves only the new ones
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {$status in {NONE UNPLACED}} {
    lappend new_cells $inst
  }
}
puts "place: [llength $locked] cells locked, [llength $new_cells] to place"
if {[llength $new_cells] == 0} {
  error "place: no new cell to place"
}
foreach inst $new_cells {
  if {![string match ${prefix}_* [$inst getName]]} {
    error "place: [$inst getName] is unplaced but not a copied cell"
  }
}

# Start each new cell at the centre of the pins it connects, repeating so that chains of new cells settle between their ends
set core [$block getCoreArea]
foreach inst $new_cells {
  dict set position $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[dict exists $position $cell]} {
          lassign [dict get $position $cell] x y
        } else {
          lassign [$other getAvgXY] _ x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] _ x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set position $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}

# Start the incremental global route on the released guides, so that it follows the placement below
# The router takes only placed cells and routes again only the nets of cells that move, so the new cells wait at the core's corner.
foreach inst $new_cells {
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -start_incremental
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  $inst setLocation $x $y
}

# Legalize the new cells, then unlock the rest
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Destroy the old wires of the changed nets, then route them globally
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
set unguided {}
foreach net $touched {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "place: [llength $unguided] changed nets have no global route, such as [lrange $unguided 0 9]"
}
puts "place: [llength $touched] changed nets routed globally"

# Report how far legalization took each new cell
set worst 0
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  set distance [expr {(abs([lindex [$inst getLocation] 0] - $x) + abs([lindex [$inst getLocation] 1] - $y)) / 1000.0}]
  set worst [expr {max($worst, $distance)}]
}
puts [format "place: %d cells placed, the farthest %.1f um from its start" [llength $new_cells] $worst]
write_db $out/placed.odb
puts "place: written $out/placed.odb"
