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

# Instantiate the block model alone, late and early, with the cell Liberty for the port drivers
# The wrapper takes its ports from the hand-off netlist, so that the buses match the model's.
if {$side eq "model"} {
  foreach file [liberty_files $corner] {
    if {![string match *fakeram* $file]} {
      read_liberty $file
    }
  }
  read_liberty -max $views/${design}_$corner.lib
  read_liberty -min $views/${design}_${corner}_early.lib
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
  puts "readback: linked $views/${design}_$corner.lib and ${design}_${corner}_early.lib with [llength $ports] ports"
}

# Read the functional constraints with their drivers, as sign-off does
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# List the clock ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return -
  }
  return [get_name $clock]
}

# Time every port bit on its own, keeping the worst path per clock on the far side
# For an input the budget's reference is the launch arrival at the port, for an output the clock arrival that the output delay counts from.
set handle [open $figures.$side w]
set start [clock seconds]
set rows 0
set bits {}
foreach port [get_ports *] {
  if {[get_property $port direction] in {input output}} {
    lappend bits [get_full_name $port]
  }
}
set bits [lsort -dictionary $bits]
foreach name $bits {
  set port [get_ports $name]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    puts $handle "$name $direction - clock - - - -"
    continue
  }
  foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    } else {
      # List enough paths that neither the routes from an input through the block nor those from registers crowd the other kind out
      # A second search restricted by -from crashes the flat session.
      set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 3000 -endpoint_path_count 3000 -sort_by_slack]
    }
    set worst [dict create]
    foreach end $ends {
      if {[$end is_unconstrained]} {
        continue
      }
      if {$direction eq "input"} {
        set clock [clock_name [$end target_clk]]
        set reference [ps [[[$end path] start_path] arrival]]
        set far [get_full_name [get_property $end endpoint]]
      } else {
        set clock [clock_name [get_property $end startpoint_clock]]
        set reference [ps [$end target_clk_delay]]
        set far [get_full_name [get_property $end startpoint]]
      }
      set slack [ps [$end slack]]
      if {![string is double -strict $slack]} {
        error "readback: $name $check slack '$slack' is not a number"
      }
      set kind [expr {[$end is_path_delay] ? "max_delay" : ([$end is_output_delay] ? "output" : "check")}]

      # Keep a path from an input to an output apart, with no reference
      # Both its budgets count from the same clock, so the gap between reference pins cancels, and its slack is compared as it is.
      if {[llength [get_ports -quiet $far]]} {
        set clock $clock/through
        set reference 0.00
      }
      if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 1]} {
        dict set worst $clock [list $kind $slack $reference $far]
      }
    }
    if {![dict size $worst]} {
      set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]]
      puts $handle "$name $direction $check none - $loads - -"
    }
    dict for {clock row} $worst {
      puts $handle "$name $direction $check $clock [join $row]"
      incr rows
    }
  }
}
close $handle
puts "readback: timed [llength $bits] signal ports, [llength $clock_ports] of them clocks, in [expr {[clock seconds] - $start}] s"
puts "readback: written $rows paths to $figures.$side"
