# Mesquite functional ECO: fill and decap

source flow/common.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# Take out the spacer cells that a later stage added, so that the released ones go back where they were
# The place stage left none, but the timing repair can fill the free sites with decap and fill of its own.
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && [$inst getPlacementStatus] ne "LOCKED"} {
    odb::dbInst_destroy $inst
    incr added
  }
}
puts "refill: $added spacer cells added after the place stage taken out"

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

# Put back each released fill and decap cell whose sites are still free
# This stage must follow the last placement change, because the legalizer cannot move cells past spacer cells, and precede
# the last detailed route, because decap has M1 obstructions. The route stage therefore runs once more on refill.odb, and
# the finish stage then fills what is left around the new cells with plain fill.
set handle [open $::env(FILL)]
set restored [dict create fill 0 decap 0]
set displaced [dict create fill 0 decap 0]
set displaced_names {}
while {[gets $handle line] >= 0} {
  lassign $line name master_name x y orient status
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "refill: no cell $master_name"
  }
  set kind [expr {[string match DECAP* $master_name] ? "decap" : "fill"}]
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
    dict incr displaced $kind
    lappend displaced_names [list $name $master_name]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  dict incr restored $kind
}
close $handle
foreach kind {fill decap} {
  puts "refill: [dict get $restored $kind] $kind cells put back, [dict get $displaced $kind] displaced by the ECO"
}
set handle [open $out/displaced.txt w]
puts -nonewline $handle [join [concat $displaced_names {""}] \n]
close $handle
global_connect
write_db $out/refill.odb
puts "refill: written $out/refill.odb"
