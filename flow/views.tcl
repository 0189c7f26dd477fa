# Mesquite hand-off views

source flow/common.tcl
set out $::env(STAGE_DIR)
set view $::env(VIEW)
read_db $::env(INPUT)
set block [ord::get_db_block]
set design [$block getName]
puts "views: $view session on $::env(INPUT)"

# Write the abstract, the pin table and the chain table
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "views: written $out/$design.lef"

  # Find each signal port's pin and the die edge that it lies on
  set die [$block getDieArea]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      error "views: port $name has [llength $boxes] pin shapes, not one"
    }
    set box [lindex $boxes 0]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
    } else {
      error "views: port $name lies inside the die"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
    lappend rows [list $name $edge [[$box getTechLayer] getName] $x $y]
  }

  # List north and south pins west to east, east and west pins north to south
  set ordered {}
  foreach edge {north east south west} {
    set pins [lsearch -all -inline -index 1 $rows $edge]
    if {$edge in {north south}} {
      lappend ordered {*}[lsort -real -increasing -index 3 $pins]
    } else {
      lappend ordered {*}[lsort -real -decreasing -index 4 $pins]
    }
  }
  set handle [open $out/${design}_pins.txt w]
  puts $handle [format "%-20s %-6s %-6s %10s %10s" port edge layer x_um y_um]
  foreach row $ordered {
    puts $handle [format "%-20s %-6s %-6s %10.3f %10.3f" {*}$row]
  }
  close $handle
  puts "views: written $out/${design}_pins.txt with [llength $ordered] ports"

  # Trace every chain of the stitch record through the final database
  source flow/check_chains.tcl
  if {[check_chains $::env(CHAINS)]} {
    error "views: the chains in $::env(INPUT) do not match $::env(CHAINS)"
  }

  # Find the clock port behind a clock pin, through the tree buffers and clock gates
  proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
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

  # Read the chains and their cells in shift order
  set handle [open $::env(CHAINS)]
  set chains {}
  set cells {}
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line " "]
    if {[lindex $fields 0] eq "chain"} {
      lassign $fields - chain - flops - lockups - scan_in - scan_out - inverted
      lappend chains [list $chain $scan_in $scan_out $flops $lockups $inverted]
    } else {
      lappend cells [list $chain {*}$fields]
    }
  }
  close $handle

  # Write the chain table, taking each cell's master and clock from the database
  set handle [open $out/${design}_scan_chains.txt w]
  puts $handle [format "# %-5s %-13s %-13s %5s %7s %8s" chain scan_in scan_out flops lockups inverted]
  foreach row $chains {
    puts $handle [format "# %-5s %-13s %-13s %5d %7d %8d" {*}$row]
  }
  puts $handle [format "%-5s %8s %-6s %-5s %6s %-20s %s" chain position kind clock parity master instance]
  set latches 0
  foreach cell $cells {
    lassign $cell chain position kind name clock parity
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    set found [clock_port [$inst findITerm CLK]]
    if {$found ne $clock} {
      error "views: $name is clocked by '$found' in the database and by $clock in $::env(CHAINS)"
    }
    if {$kind eq "lockup"} {
      incr latches
    }
    puts $handle [format "%-5s %8s %-6s %-5s %6s %-20s %s" $chain $position $kind $clock $parity [[$inst getMaster] getName] $name]
  }
  close $handle
  puts "views: written $out/${design}_scan_chains.txt with [llength $chains] chains, [expr {[llength $cells] - $latches}] flops and $latches lockup latches"
  exit
}

# Read the corner's Liberty
set corner $::env(CORNER)
source $platform_dir/liberty_suppressions.tcl
foreach file [liberty_files $corner] {
  read_liberty $file
}
puts "views: read the $corner Liberty"

# Extract the wires at the corner, or read them back for the constraints
# The session reads the written SPEF, because extract_parasitics alone leaves the timer without wire parasitics.
set spef $out/${design}_$corner.spef
if {$view eq "model"} {
  define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  puts "views: written $spef"
}
read_spef $spef
report_parasitic_annotation
puts "views: read $spef"

# Write the constraints of a mode as the timer holds them on the final layout
set ::clock_tree_built 1
if {$view eq "sdc"} {
  set mode $::env(MODE)
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $out/${design}_$mode.sdc
  puts "views: written $out/${design}_$mode.sdc"
  exit
}

# Read the functional constraints as sign-off reads them, drivers included
read_sdc constraints/func.sdc
set constraints $::env(LOG_DIR)/model_$corner.sdc
write_sdc -no_timestamp $constraints
set handle [open $constraints]
set text [read $handle]
close $handle

# Take the top's derates from the global derate lines
# The top derates the model's clock-to-output arcs once more, so the measured arrivals are divided by these factors.
if {![regexp {\nset_timing_derate -early ([0-9.]+)\n} $text -> early_derate]
    || ![regexp {\nset_timing_derate -late ([0-9.]+)\n} $text -> late_derate]} {
  error "views: no global early and late derate in $constraints"
}

# Stop on a delay bound that counts clock latency
# Every max delay of the functional mode ignores clock latency, and the arcs of such paths are measured on that assumption.
if {[regexp -all {set_max_delay} $text] != [regexp -all {set_max_delay -ignore_clock_latency} $text]
    || [string match "*set_min_delay*" $text]} {
  error "views: a delay bound in $constraints counts clock latency or bounds hold"
}

# Write the arcs of the timing model, whose figures are replaced below
set raw $::env(LOG_DIR)/model_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $raw
puts "views: written $raw"

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Find each clock's port
set clock_ports [dict create]
set port_clocks [dict create]
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  dict set clock_ports [get_name $clock] $port
  dict set port_clocks $port [get_name $clock]
}

# Time the top's port drivers into the raw model's pins, in a timer session of its own
# The top's timer puts the driving cell's delay on the net into the model pin, with the pin's capacitance lumped, so every arc counts from that arrival and not from the block's own port net.
set handle [open $out/$design.v]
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
set wrapper $::env(LOG_DIR)/model_${corner}_drivers.v
set handle [open $wrapper w]
puts $handle "module ${design}_drivers ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  puts $handle "  [join [lrange $port 0 1]] [lindex $port 2];"
}
puts $handle "  $design u_block ([join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $handle "endmodule"
close $handle
set script $::env(LOG_DIR)/model_${corner}_drivers.tcl
set driver_file $::env(LOG_DIR)/model_${corner}_drivers.txt
set handle [open $script w]
puts $handle [string map [list CORNER $corner RAW $raw WRAPPER $wrapper DESIGN $design RESULT $driver_file] {
source flow/common.tcl
foreach file [liberty_files CORNER] {
  if {![string match *fakeram* $file]} {
    read_liberty $file
  }
}
read_liberty RAW
read_verilog WRAPPER
link_design DESIGN_drivers
set ::clock_tree_built 1
read_sdc constraints/func.sdc
sta::worst_slack_cmd max
set handle [open RESULT w]
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  set source [sta::get_port_pin $port]
  set load [get_pins u_block/$name]
  foreach transition {rise fall} {
    foreach side {min max} {
      set from [get_property $source arrival_${side}_$transition]
      set to [get_property $load arrival_${side}_$transition]
      if {[string is double -strict $from] && [string is double -strict $to] && abs($from) < 1e9 && abs($to) < 1e9} {
        puts $handle "$name $transition $side [expr {$to - $from}]"
      }
    }
  }
}
close $handle
}]
close $handle
exec sta -no_init -no_splash -exit $script > $::env(LOG_DIR)/model_${corner}_drivers.log 2>@1
set handle [open $driver_file]
set drivers [dict create]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 4} {
    lassign $line name transition side delay
    dict set drivers $name,$transition,$side $delay
  }
}
close $handle
foreach port [dict keys $port_clocks] {
  if {![dict exists $drivers $port,rise,max]} {
    error "views: no driver delay for clock port $port in $driver_file"
  }
}
puts "views: timed [dict size $drivers] port driver delays into the model pins"

# Search again, because write_timing_model leaves the arrivals stale
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set start [clock seconds]

# List the signal port bits
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input" && ![dict exists $port_clocks $name]} {
    lappend inputs $name
  } elseif {$direction eq "output"} {
    lappend outputs $name
  }
}

# Measure each output's clock-to-output delay from the model's clock pin, early and late
# The arrivals come from every path tag at the port, so this runs before any filtered search adds tags of its own.
set delays [dict create]
foreach name $outputs {
  set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]
            || ![dict exists $clock_ports $clock] || [string match "*Filter*" [$path tag]]} {
          continue
        }
        # Skip paths launched at an input port, whose arcs are measured on their own
        if {[llength [get_ports -quiet [get_full_name [[$path start_path] pin]]]]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set delay [expr {[ps [$path arrival]] - [ps [[sta::find_clock $clock] time $edge]] - [dict get $drivers [dict get $clock_ports $clock],$edge,$side]}]
        set key [list $name $clock $edge $transition $side]
        if {![dict exists $delays $key] || ($side eq "max" ? $delay > [dict get $delays $key] : $delay < [dict get $delays $key])} {
          dict set delays $key $delay
        }
      }
      $paths finish
    }
  }
}

# Measure outputs whose launch is bounded by a max delay without its clock latency
# The top ignores the latency as well, so these late arcs hold the data path alone, which the timer counts from the launching edge.
set bounded [dict create]
foreach name $outputs {
  foreach transition {rise fall} {
    foreach end [find_timing_paths -${transition}_to [get_ports $name] -path_delay max -group_path_count 20 -endpoint_path_count 20] {
      if {![$end is_path_delay]} {
        continue
      }
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [[$end path] tag] -> clock mark]} {
        error "views: no launch clock on the bounded path to $name"
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set delay [ps [$end data_arrival_time]]
      set key [list $name $clock $edge $transition max]
      if {![dict exists $bounded $key] || $delay > [dict get $bounded $key]} {
        dict set bounded $key $delay
      }
    }
  }
}
puts "views: measured [llength $outputs] outputs, [dict size $bounded] bounded arcs, in [expr {[clock seconds] - $start}] s"

# Read the time that a latch borrows from its path report, since the path end does not give it
proc borrowed {end} {
  sta::set_report_path_digits 6
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  if {![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+time borrowed from endpoint\n} $text -> time]} {
    error "views: no borrowed time in the latch path report\n$text"
  }
  return $time
}

# Measure each input's setup and hold margin from the model pin, per clock edge and port edge
# A margin is the data delay against the capture clock's latency inside the block, plus the register's check, with derates and the driver's slew, and without any common path credit.
set margins [dict create]
set latches 0
foreach name $inputs {
  set port [get_ports $name]
  foreach transition {rise fall} {
    foreach check {setup hold} {
      set side [expr {$check eq "setup" ? "max" : "min"}]
      set capture [expr {$check eq "setup" ? "min" : "max"}]
      foreach end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 50 -endpoint_path_count 1] {
        if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} {
          continue
        }
        set clock [get_name [$end target_clk]]
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        set data [expr {[ps [$end data_arrival_time]] - [ps [[[$end path] start_path] arrival]] - [dict get $drivers $name,$transition,$side]}]
        if {[$end is_path_delay]} {
          if {$check eq "hold"} {
            error "views: hold path from $name ends in a delay bound"
          }
          set margin [expr {$data + [ps [$end margin]]}]
        } else {
          set latency [expr {[ps [$end target_clk_delay]] - [dict get $drivers [dict get $clock_ports $clock],$edge,$capture]}]
          if {$check eq "setup" && [$end is_latch_check]} {
            # The timer checks a latch at its opening edge without the library setup and lends it the time that the data arrives after that edge, so the margin takes the borrowed time off instead of adding the setup.
            set margin [expr {$data - $latency - [borrowed $end]}]
            incr latches
          } elseif {$check eq "setup"} {
            set margin [expr {$data - $latency + [ps [$end margin]]}]
          } else {
            set margin [expr {$latency - $data + [ps [$end margin]]}]
          }
        }
        set key [list $name $clock $edge $check $transition]
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
          dict set margins $key $margin
        }
      }
    }
  }
}
puts "views: measured [llength $inputs] inputs, [dict size $margins] margins, $latches latch checks among them, in [expr {[clock seconds] - $start}] s"

# Interpolate a load table at a capacitance, extending the end segments
# The top's load on a model output is the external load plus the model pin's own capacitance.
proc interpolate {loads values load} {
  set last [expr {[llength $loads] - 2}]
  for {set index 0} {$index < $last && $load > [lindex $loads [expr {$index + 1}]]} {incr index} {}
  set x0 [lindex $loads $index]
  set x1 [lindex $loads [expr {$index + 1}]]
  set y0 [lindex $values $index]
  set y1 [lindex $values [expr {$index + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc numbers {line} {
  regexp {\("(.*)"\)} $line -> text
  return [lmap value [split $text ,] {string trim $value}]
}

proc values_line {line values} {
  regsub {\(".*"\)} $line "(\"[join [lmap value $values {format %.5f $value}] ,]\")" line
  return $line
}

# Measure an input-to-output delay from the model pin, the worst of the input edges that the arc's sense allows
# The link reset reaches the register read data through logic (hresetn clears the snapshot fields at once), so the read data has an arc from hresetn.
proc through_delay {from to sense transition side} {
  global drivers
  set sources [dict get {positive_unate {same} negative_unate {opposite} non_unate {same opposite}} $sense]
  set worst ""
  foreach source $sources {
    set edge [expr {$source eq "same" ? $transition : ($transition eq "rise" ? "fall" : "rise")}]
    foreach end [find_timing_paths -${edge}_from [get_ports $from] -${transition}_to [get_ports $to] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set delay [expr {[ps [$end data_arrival_time]] - [ps [[[$end path] start_path] arrival]] - [dict get $drivers $from,$edge,$side]}]
      if {$worst eq "" || ($side eq "max" ? $delay > $worst : $delay < $worst)} {
        set worst $delay
      }
    }
  }
  if {$worst eq ""} {
    error "views: no $side path from $from to $to for the model's $sense arc"
  }
  return $worst
}

# Write the late and the early model from the raw one, replacing every figure of every arc
# The early model differs only in its clock-to-output tables, and the top reads it as the minimum library.
set handle [open $raw]
set lines [split [read $handle] \n]
close $handle
set late {}
set early {}
set used [dict create]
set table ""
foreach line $lines {
  set early_line $line
  if {[regexp {^\s*library \((\S+)\)} $line -> library]} {
    set early_line [string map [list "($library)" "(${library}_early)"] $line]
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type ""
    set capacitance 0
  } elseif {[regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set sense non_unate
  } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_sense : (\S+);} $line -> sense]} {
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> transition]} {
    set table constraint
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> transition]} {
    set table cell
    set loads {}
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table ""
  } elseif {[regexp {^\s*index_1\(} $line] && $table eq "cell"} {
    set loads [numbers $line]
  } elseif {[regexp {^\s*values\(} $line] && $table ne ""} {
    set values [numbers $line]
    if {$table eq "constraint"} {
      if {![regexp {^(setup|hold)_(rising|falling)$} $type -> check polarity]} {
        error "views: $pin has a $type constraint, which the model does not expect"
      }
      set edge [expr {$polarity eq "rising" ? "rise" : "fall"}]
      set key [list $pin [dict get $port_clocks $related] $edge $check $transition]
      if {![dict exists $margins $key]} {
        error "views: no measured $check margin for $key"
      }
      dict set used $key 1
      set line [values_line $line [list [dict get $margins $key]]]
      set early_line $line
    } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
      set side [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
      set source [expr {$sense eq "negative_unate" ? ($transition eq "rise" ? "fall" : "rise") : $transition}]
      set derate [expr {$side eq "min" ? $early_derate : $late_derate}]
      set value [expr {[lindex $values 0] - [dict get $drivers $pin,$source,$side] / $derate}]
      set line [values_line $line [list $value]]
      set early_line $line
    } elseif {[regexp {^(rising|falling)_edge$} $type -> polarity]} {
      set edge [expr {$polarity eq "rising" ? "rise" : "fall"}]
      set clock [dict get $port_clocks $related]
      set late_key [list $pin $clock $edge $transition max]
      set early_key [list $pin $clock $edge $transition min]
      if {![dict exists $delays $late_key] || ![dict exists $delays $early_key]} {
        error "views: no measured clock-to-output delay for $late_key"
      }
      set late_delay [expr {[dict get $delays $late_key] / $late_derate}]
      if {[dict exists $bounded $late_key]} {
        set late_delay [expr {[dict get $bounded $late_key] / $late_derate}]
        dict set used $late_key 1
      }
      set early_delay [expr {min([dict get $delays $early_key] / $early_derate, $late_delay)}]
      set load [expr {$capacitance + [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $pin] max]]}]
      set at_load [interpolate $loads $values $load]
      set line [values_line $line [lmap value $values {expr {$value + $late_delay - $at_load}}]]
      set early_line [values_line $line [lmap value $values {expr {$value + $early_delay - $at_load}}]]
    } elseif {$type eq "combinational"} {
      set late_delay [expr {[through_delay $related $pin $sense $transition max] / $late_derate}]
      set early_delay [expr {min([through_delay $related $pin $sense $transition min] / $early_derate, $late_delay)}]
      set load [expr {$capacitance + [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $pin] max]]}]
      set at_load [interpolate $loads $values $load]
      set line [values_line $line [lmap value $values {expr {$value + $late_delay - $at_load}}]]
      set early_line [values_line $line [lmap value $values {expr {$value + $early_delay - $at_load}}]]
    } else {
      error "views: $pin has a $type arc, which the model does not expect"
    }
    set table ""
  }
  lappend late $line
  lappend early $early_line
}

# Stop on a measured margin or bound that found no arc
foreach key [concat [dict keys $margins] [dict keys $bounded]] {
  if {![dict exists $used $key]} {
    error "views: the raw model has no arc for the measured $key"
  }
}
foreach {file text} [list $out/${design}_$corner.lib $late $out/${design}_${corner}_early.lib $early] {
  set handle [open $file w]
  puts -nonewline $handle [join $text \n]
  close $handle
  puts "views: written $file"
}
