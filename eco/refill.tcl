# Mesquite functional ECO: fill

source flow/common.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# Index the placed cells by each row they cover
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "refill: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  for {set row_y [$box yMin]} {$row_y < [$box yMax]} {incr row_y $row_height} {
    dict lappend rows $row_y [list [$box xMin] [$box xMax]]
  }
}

# Put back each released fill cell whose sites are still free
# The finish stage then fills what is left around the new cells.
set handle [open $::env(FILL)]
set restored 0
set displaced {}
while {[gets $handle line] >= 0} {
  lassign $line name master_name x y orient status
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "refill: no cell $master_name"
  }
  set x_max [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $rows $y]} {
    foreach box [dict get $rows $y] {
      lassign $box left right
      if {$left < $x_max && $right > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
close $handle
puts "refill: $restored fill cells put back, [llength $displaced] displaced by the ECO"
set handle [open $out/displaced.txt w]
puts -nonewline $handle [join [concat $displaced {""}] \n]
close $handle
global_connect
write_db $out/refill.odb
puts "refill: written $out/refill.odb"
