# Mesquite spare cell view

source flow/common.tcl
set out $::env(STAGE_DIR)
set design $::env(TOP)
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back to its port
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

# List every spare with its master, place, cluster and clock
set lines {}
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {spare_*} $name]} {
    continue
  }
  if {![regexp {^spare_([0-9]+)_} $name -> cluster]} {
    error "views: spare $name has no cluster number"
  }
  set clock "-"
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL"} {
    set clock [clock_port [$pin getNet]]
    if {$clock eq ""} {
      error "views: spare flop $name has no clock"
    }
  }
  lassign [$inst getLocation] x y
  lappend lines [format "%-24s %-24s %9.3f %9.3f %-4s %2d %s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [scan $cluster %d] $clock]
  dict incr clusters $cluster
}
if {![llength $lines]} {
  error "views: no spare cells in the database"
}

set handle [open $out/${design}_spares.txt w]
puts $handle "# $design spare cells, written by flow/spare_view.tcl from the final database"
puts $handle "# Gate inputs and flop D, SI and SE are tied low by the cluster's tie cell, and outputs are open."
puts $handle "# name master x_um y_um orientation cluster clock"
puts $handle [join [lsort $lines] \n]
close $handle
puts "views: written $out/${design}_spares.txt with [llength $lines] spares in [dict size $clusters] clusters"
