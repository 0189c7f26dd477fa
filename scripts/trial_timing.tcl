# Clock gate trial timing

source flow/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
read_db $::env(INPUT)
source $platform_dir/liberty_suppressions.tcl
foreach file [liberty_files $corner] {
  read_liberty $file
}

# Estimate or extract the wires, as the stage timing does
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$::env(PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/trial_${mode}_${corner}.spef
  read_spef $out/trial_${mode}_${corner}.spef
  file delete $out/trial_${mode}_${corner}.spef
} elseif {$::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  puts "trial_timing: FAIL PARASITICS must be placement or extracted"
  exit 1
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

proc fail {message} {
  puts "trial_timing: FAIL $message"
  exit 1
}

# Return a pin property that must be a number
proc number {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || $value eq "INF" || $value eq "-INF" || ![string is double $value]} {
    return ""
  }
  return $value
}

# Return the worst slack of the paths between two pin sets, or an empty string when none is constrained
proc worst {from to kind} {
  set paths [find_timing_paths -from $from -to $to -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

set handle [open $out/trial_${mode}_${corner}.tsv w]
proc row {args} {
  global handle
  puts $handle [join $args "\t"]
}
row kind object count figure_1 figure_2 figure_3 figure_4

# Register to register
# Macros are left out here, since their inputs and read paths are rows of their own.
set flops {}
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  if {![string match ICG* $master] && ![string match fakeram* $master]} {
    lappend flops $cell
  }
}
if {[llength $flops] < 4000} {
  fail "only [llength $flops] registers found"
}
proc register_pins {pins} {
  set kept {}
  foreach pin $pins {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && ![string match fakeram* $master]} {
      lappend kept $pin
    }
  }
  return $kept
}
set clock_pins [register_pins [all_registers -clock_pins]]
set data_pins [register_pins [all_registers -data_pins]]
set setup [worst $clock_pins $data_pins max]
set hold [worst $clock_pins $data_pins min]
row register_to_register all [llength $flops] $setup $hold
puts "trial_timing: $mode $corner register to register setup $setup ps, hold $hold ps over [llength $flops] registers"

# Collect the clock arrivals at the register clock pins behind one driver, through tree buffers and inverters
proc sinks_below {pin} {
  set found {}
  set frontier [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  while {[llength $frontier] > 0} {
    set next {}
    foreach sink $frontier {
      set master [get_property [get_cells -of_objects $sink] ref_name]
      if {[string match "*BUF*" $master] || [string match "*INV*" $master]} {
        foreach output [get_pins -of_objects [get_cells -of_objects $sink] -filter "direction == output"] {
          lappend next {*}[get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        }
      } else {
        lappend found $sink
      }
    }
    set frontier $next
  }
  return $found
}

proc spread {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [number $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return {}
  }
  set sorted [lsort -real $arrivals]
  set total 0.0
  foreach value $arrivals {
    set total [expr {$total + $value}]
  }
  return [list [llength $arrivals] [lindex $sorted 0] [expr {$total / [llength $arrivals]}] [lindex $sorted end]]
}

# Return the mean and largest distance in microns from a gate to the registers that it clocks
proc distances {gate pins} {
  lassign [[sta::sta_to_db_inst [get_cells $gate]] getLocation] gate_x gate_y
  set total 0.0
  set largest 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
    set total [expr {$total + $distance}]
    if {$distance > $largest} {
      set largest $distance
    }
  }
  return [list [format %.1f [expr {$total / [llength $pins]}]] [format %.1f $largest]]
}

# Clock gates: the clock at the gate, the arrivals at what it clocks, and the enable's setup slack
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
  fail "no clock gate in the design"
}
set gated_pins {}
foreach gate $gates {
  set name [get_full_name $gate]
  set gate_clock [number [get_pins $name/CLK] arrival_max_rise]
  set below [sinks_below [get_pins $name/GCLK]]
  lappend gated_pins {*}$below
  set figures [spread $below]
  if {$gate_clock eq "" || [llength $figures] == 0} {
    row gate $name 0 "" "" "" ""
    puts "trial_timing: $name has no clock arrival in $mode"
    continue
  }
  lassign $figures count early mean late
  set slack [number [get_pins $name/ENA] slack_max]
  row gate $name $count [format %.1f $gate_clock] [format %.1f $early] [format %.1f $late] $slack
  if {![string match fakeram* [get_property [get_cells -of_objects [lindex $below 0]] ref_name]]} {
    row gate_place $name $count {*}[distances $name $below]
  }
}

# Free registers of each clock, with the spread of their clock arrivals
set gated_names [dict create]
foreach pin $gated_pins {
  dict set gated_names [get_full_name $pin] 1
}
foreach clock [all_clocks] {
  set free {}
  foreach pin $clock_pins {
    if {![dict exists $gated_names [get_full_name $pin]]} {
      set clocks [get_property $pin clocks]
      if {[lsearch -exact [get_full_name $clocks] [get_full_name $clock]] >= 0} {
        lappend free $pin
      }
    }
  }
  set figures [spread $free]
  if {[llength $figures] > 0} {
    lassign $figures count early mean late
    row free_registers [get_full_name $clock] $count [format %.1f $early] [format %.1f $mean] [format %.1f $late] ""
  }
}

# Macros: clock pin arrival and slew, input hold and setup, and the setup of the read paths
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $macros] != 10} {
  fail "found [llength $macros] macros, expected 10"
}
foreach macro $macros {
  set name [get_full_name $macro]
  set clock_pin [get_pins $name/clk]
  set arrival [number $clock_pin arrival_max_rise]
  set slew [number $clock_pin slew_max_rise]
  set inputs [get_pins -of_objects $macro -filter "direction == input && name != clk"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set input_hold ""
  set input_setup ""
  set worst_pin ""
  foreach pin $inputs {
    set value [number $pin slack_min]
    if {$value ne "" && ($input_hold eq "" || $value < $input_hold)} {
      set input_hold $value
      set worst_pin [get_property $pin lib_pin_name]
    }
    set value [number $pin slack_max]
    if {$value ne "" && ($input_setup eq "" || $value < $input_setup)} {
      set input_setup $value
    }
  }
  set read_setup [worst $outputs [all_registers -data_pins] max]
  row macro $name [llength $inputs] $arrival $slew "$input_hold $worst_pin" "$input_setup $read_setup"
  puts "trial_timing: $name clock $arrival ps slew $slew ps, input hold $input_hold ps ($worst_pin), input setup $input_setup ps, read setup $read_setup ps"
}

# Hold buffers so far, their share of the logic area, and those in front of the macro inputs
# The share leaves fill, decap, taps and spares out of the area, as the layout metrics do.
set hold_buffers 0
set hold_area 0.0
set logic_area 0.0
set hold_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set logic_area [expr {$logic_area + $area}]
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
    dict set hold_names [$inst getName] 1
  }
}
set macro_hold 0
foreach macro $macros {
  set frontier [get_pins -of_objects $macro -filter "direction == input && name != clk"]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin $frontier {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set cell [get_full_name [get_cells -of_objects $driver]]
        if {[dict exists $hold_names $cell] && ![dict exists $seen $cell]} {
          dict set seen $cell 1
          lappend next {*}[get_pins -of_objects [get_cells $cell] -filter "direction == input"]
        }
      }
    }
    set frontier $next
  }
  incr macro_hold [dict size $seen]
}
row hold_buffers all $hold_buffers [format %.1f $hold_area] [format %.1f $logic_area] [format %.2f [expr {100.0 * $hold_area / $logic_area}]] $macro_hold
puts [format "trial_timing: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 of logic; %d of them in front of macro inputs" \
  $hold_buffers $hold_area [expr {100.0 * $hold_area / $logic_area}] $logic_area $macro_hold]
close $handle
puts "trial_timing: written $out/trial_${mode}_${corner}.tsv"
