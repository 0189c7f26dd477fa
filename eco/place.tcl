# Mesquite functional ECO: placement

source flow/common.tcl
set out $::env(STAGE_DIR)
set prefix $::env(PREFIX)
read_db $::env(INPUT)
set block [ord::get_db_block]

# List the fill, then take it out, so that the refill step can put back each cell that the ECO leaves room for
set handle [open $out/fill.txt w]
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lassign [$inst getLocation] x y
    puts $handle [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    incr fill_count
  }
}
close $handle
remove_fillers
puts "place: $fill_count fill cells listed and removed"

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
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize the new cells, then unlock the rest
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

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
