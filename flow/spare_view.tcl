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

# Read the spare use table of a metal-only ECO, or none for the base layout
set uses [dict create]
if {$::env(SPARE_USE) ne "none"} {
  set handle [open $::env(SPARE_USE)]
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [regexp -all -inline {\S+} $line] spare cluster function
    if {$spare ne "-" && ![dict exists $uses $spare]} {
      dict set uses $spare $function
    }
  }
  close $handle
}

# List every spare with its master, place, cluster, clock and use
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
  set use free
  if {[dict exists $uses $name]} {
    set use [dict get $uses $name]
  }
  lappend lines [format "%-24s %-24s %9.3f %9.3f %-4s %2d %-5s %s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [scan $cluster %d] $clock $use]
  dict incr clusters $cluster
}
if {![llength $lines]} {
  error "views: no spare cells in the database"
}
foreach spare [dict keys $uses] {
  if {[$block findInst $spare] eq "NULL"} {
    error "views: used spare $spare is not in the database"
  }
}

set handle [open $out/${design}_spares.txt w]
puts $handle "# $design spare cells, written by flow/spare_view.tcl from the final database"
puts $handle "# Free gate inputs and flop D, SI and SE are tied low by the cluster's tie cell, and free outputs are open."
puts $handle "# A used spare names its function in the spare use table [file tail $::env(SPARE_USE)]."
puts $handle "# name master x_um y_um orientation cluster clock use"
puts $handle [join [lsort $lines] \n]
close $handle
puts "views: written $out/${design}_spares.txt with [llength $lines] spares in [dict size $clusters] clusters"
