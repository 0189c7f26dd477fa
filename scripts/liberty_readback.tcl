# Mesquite Liberty read-back

source flow/common.tcl
set corner $::env(CORNER)
set side $::env(SIDE)
set views $::env(VIEWS)
set figures $::env(FIGURES)
set design mesquite
puts "readback: $side session at $corner"

# Read the flat layout with its extracted wires
if {$side eq "flat"} {
  read_db $::env(INPUT)
  source $platform_dir/liberty_suppressions.tcl
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  read_spef $views/${design}_$corner.spef
  puts "readback: read $::env(INPUT) and $views/${design}_$corner.spef"
}

# Instantiate the block model alone, with the cell Liberty for the port drivers
# The wrapper takes its ports from the hand-off netlist, so that the buses match the model's.
if {$side eq "model"} {
  foreach file [liberty_files $corner] {
    if {![string match *fakeram* $file]} {
      read_liberty $file
    }
  }
  read_liberty $views/${design}_$corner.lib
  set handle [open $views/$design.v]
  set ports {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    }
  }
  close $handle
  if {![llength $ports]} {
    error "readback: no ports found in $views/$design.v"
  }
  set wrapper [file dirname $figures]/${design}_readback.v
  set handle [open $wrapper w]
  puts $handle "module ${design}_readback ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    puts $handle "  [join [lrange $port 0 1]] [lindex $port 2];"
  }
  puts $handle "  $design u_block ([join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design ${design}_readback
  puts "readback: linked $views/${design}_$corner.lib alone with [llength $ports] ports"

  # Take the ports that the flat session found worst
  set handle [open $figures.flat]
  set chosen {}
  foreach line [split [read $handle] \n] {
    if {$line ne ""} {
      dict set chosen [lindex $line 0],[lindex $line 1] [lindex $line 3]
    }
  }
  close $handle
}

# Read the functional constraints with their drivers, as sign-off does
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Find the worst path of an arc and check, and its port
proc worst_path {arc check ports direction} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "readback: no $check path for $arc ($side [get_full_name $ports])"
  }
  return [lindex $paths 0]
}

# Find the clock arrival at the pin that a clock's port budgets count from
proc reference_arrival {clock check} {
  set names [array names ::clock_arrival::chosen $clock,*]
  if {[llength $names] != 1} {
    error "readback: no reference pin for the budgets of $clock"
  }
  set pin $::clock_arrival::chosen([lindex $names 0])
  set arrival [get_property $pin [expr {$check eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]]
  if {![string is double -strict $arrival]} {
    error "readback: no arrival at [get_full_name $pin] for $clock"
  }
  return [list [get_full_name $pin] $arrival]
}

# Time each arc, setup and hold
set handle [open $figures.$side w]
foreach {arc pattern direction} {
  sym_data sym_data[*] input
  cor_data cor_data[*] output
  ahb ahb_h* input
} {
  set group [get_ports -filter "direction == $direction" $pattern]
  if {![llength $group]} {
    error "readback: no $direction port matches $pattern"
  }
  foreach check {setup hold} {
    if {$side eq "flat"} {
      set path [worst_path $arc $check $group $direction]
    } else {
      if {![dict exists $chosen $arc,$check]} {
        error "readback: the flat session gave no port for $arc $check"
      }
      set path [worst_path $arc $check [get_ports [dict get $chosen $arc,$check]] $direction]
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "readback: $arc $check slack '$slack' is not a number"
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {$direction eq "input"} {
      set port $start
      set clock [get_name [get_property $path startpoint_clock]]
    } else {
      set port $end
      set clock [get_name [get_property $path endpoint_clock]]
    }
    lassign [reference_arrival $clock $check] reference arrival
    puts $handle [format "%s %s %s %s %.2f %.2f" $arc $check $direction $port $slack $arrival]
    puts [format "readback: %-8s %-5s %-16s slack %8.2f ps, from %s to %s, budgets from %s at %.2f ps" \
      $arc $check $port $slack $start $end $reference $arrival]
  }
}
close $handle
puts "readback: written $figures.$side"
