# Mesquite static IR drop

source flow/settings.tcl

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read a figure of the design case, which a variable may make harsher but never milder
proc harsher {name default bound} {
  set value [setting $name $default]
  if {$bound eq "max"} {
    return [expr {min($value, $default)}]
  }
  return [expr {max($value, $default)}]
}

# Stop with a reason, so that the driver fails
proc give_up {reason} {
  puts "ir_drop: FAIL $reason"
  exit 1
}

# Keep the larger of a recorded value and a new one
proc widen {table_name key value} {
  upvar $table_name table
  if {![dict exists $table $key] || [dict get $table $key] < $value} {
    dict set table $key $value
  }
}

# Pick the case and its constraints
set power_case [setting IR_CASE ""]
set out [setting IR_DIR build/metrics/ir]
file mkdir $out
switch $power_case {
  tracking { set sdc constraints/func.sdc }
  capture { set sdc constraints/capture.sdc }
  default { give_up "IR_CASE must be tracking or capture, not '$power_case'" }
}
set database [setting ODB ""]
if {![file readable $database]} {
  give_up "no readable database in ODB ('$database')"
}

# Open the database
puts "ir_drop: $power_case case on $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the typical Liberty of every flavor in use
# Power is taken at the typical corner (0.7 V, 25 C), since the drop is judged against the nominal supply and the 1.25 factor carries the margin.
set flavors {}
foreach master_suffix {L R SL} {
  foreach inst [$block getInsts] {
    if {[string match "*_ASAP7_75t_$master_suffix" [[$inst getMaster] getName]]} {
      lappend flavors $master_suffix
      break
    }
  }
}
foreach flavor $flavors {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}VT_TT_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_TT_nldm_220123.lib
}

# Read the SRAMs' Liberty after the cells', because the first library read sets the units and the constraints are in ps
read_liberty $lib_dir/$window_macro.lib
read_liberty $lib_dir/$log_macro.lib
read_sdc $sdc

# Set wire and via resistance
# Give M8 and M9 the extraction rules' values (kohm/um, about 0.34 ohm/sq at minimum width), because the platform gives them none and the solver stops (PSM-0021).
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Read or estimate parasitics
set spef [setting SPEF ""]
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Find the flops
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {SDF*} $master] || [string match {DFF*} $master]} {
    lappend flops $inst
  }
}

# Set the activity of the case
# Activities count transitions per cycle of the 800 MHz core clock.
set activity_source ""
if {$power_case eq "capture"} {
  # Toggle every flop and every logic net in half the capture cycles, the rate of random scan data
  set_power_activity -global -activity 0.5 -duty 0.5
  set activity_source "every flop and net at 0.5 per 800 MHz cycle"
  puts "ir_drop: capture activity on all [llength $flops] flops and every net"
} else {
  set activity_file [setting WORKLOAD_ACTIVITY ""]
  if {$activity_file ne ""} {
    if {![file readable $activity_file]} {
      give_up "workload activity $activity_file is missing"
    }

    # Read the workload's registers with each array's element count and width and each vector's width
    set activity [dict create]
    set elements [dict create]
    set element_width [dict create]
    set vector_width [dict create]
    set channel [open $activity_file]
    foreach line [split [read $channel] \n] {
      if {[llength $line] != 3 || [string index $line 0] eq "#"} {
        continue
      }
      set name [lindex $line 0]
      dict set activity $name [lrange $line 1 2]
      if {[regexp {^(.*)\[([0-9]+)\]\[([0-9]+)\]$} $name -> base element bit]} {
        widen elements $base [expr {$element + 1}]
        widen element_width $base [expr {$bit + 1}]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        widen vector_width $base [expr {$bit + 1}]
      }
    }
    close $channel

    # Count the layout's flops of each vector, with its lowest and highest bit
    set vector_flops [dict create]
    set vector_low [dict create]
    set vector_high [dict create]
    foreach inst $flops {
      set register [string map {\\ {}} [regsub {\$.*$} [$inst getName] ""]]
      if {[regexp {^(.*)\[([0-9]+)\]$} $register -> base bit]} {
        dict incr vector_flops $base
        if {![dict exists $vector_low $base] || $bit < [dict get $vector_low $base]} {
          dict set vector_low $base $bit
        }
        widen vector_high $base $bit
      }
    }

    # Annotate flop outputs from the workload and propagate through the logic
    # Synthesis names two kinds of array by flat bit offset. An array that stays a variable (u_track.u_cordic.x[40]) holds element 0 in its top bits, as an unpacked [0:N-1] array packs. An array mapped as a memory and widened (u_track.u_kalman.stokes[0][40]) holds element 0 in the bottom bits of word 0.
    # A vector with more flops than bits is a state register that synthesis recoded one-hot. Every state change toggles two one-hot flops and at least one bit of the workload's binary code, so twice the code's toggle rate bounds the register's, and it is shared evenly.
    # Spare flops hold their tied data, so only their clock pins toggle. A flop named as a spare whose data is not on a spare tie still needs activity.
    # Any other flop whose data comes from a tie cell holds the tie's value, which synthesis leaves unnamed.
    # The workload numbers a vector's bits from 0, so a vector declared from a higher bit ([3:1]) is matched by its offset from its lowest bit when the layout holds all of its bits.
    set matched {name 0 offset 0 state 0 tied 0}
    set unmatched {}
    set recoded [dict create]
    set idle_spares 0
    foreach inst $flops {
      set data [[$inst findITerm D] getNet]
      if {[string match {spare_*} [$inst getName]] && $data ne "NULL" && [string match {spare_*_tie} [$data getName]]} {
        incr idle_spares
        continue
      }
      set register [string map {\\ {}} [regsub {\$.*$} [$inst getName] ""]]
      set values ""
      set tie ""
      if {$data ne "NULL"} {
        foreach iterm [$data getITerms] {
          if {[$iterm isOutputSignal] && [string match {TIE*} [[[$iterm getInst] getMaster] getName]]} {
            set tie [[[$iterm getInst] getMaster] getName]
          }
        }
      }
      if {$tie ne ""} {
        set values [list 0.0 [expr {[string match {TIEHI*} $tie] ? 1.0 : 0.0}]]
        set how tied
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $register -> base bit] && [dict exists $vector_low $base] && [dict get $vector_low $base] > 0
          && [dict exists $vector_width $base] && [dict get $vector_flops $base] == [dict get $vector_width $base]
          && [dict get $vector_high $base] - [dict get $vector_low $base] + 1 == [dict get $vector_width $base]} {
        set source "$base\[[expr {$bit - [dict get $vector_low $base]}]\]"
        if {[dict exists $activity $source]} {
          set values [dict get $activity $source]
        }
        set how offset
      } elseif {[regexp {^(.*)\[[0-9]+\]$} $register -> base] && [dict exists $vector_width $base]
          && [dict get $vector_flops $base] > [dict get $vector_width $base]} {
        if {![dict exists $recoded $base]} {
          set states [dict get $vector_flops $base]
          set bits [dict get $vector_width $base]
          set toggles 0.0
          for {set bit 0} {$bit < $bits} {incr bit} {
            if {![dict exists $activity "$base\[$bit\]"]} {
              set toggles ""
              break
            }
            set toggles [expr {$toggles + [lindex [dict get $activity "$base\[$bit\]"] 0]}]
          }
          dict set recoded $base ""
          if {$toggles ne "" && $states <= (1 << $bits)} {
            dict set recoded $base [list [expr {2.0 * $toggles / $states}] [expr {1.0 / $states}]]
            puts [format "ir_drop: %s has %d one-hot flops for %d bits, each at %.4g per cycle" \
              $base $states $bits [expr {2.0 * $toggles / $states}]]
          }
        }
        set values [dict get $recoded $base]
        set how state
      } elseif {[dict exists $activity $register]} {
        set values [dict get $activity $register]
        set how name
      } else {
        set source ""
        if {[regexp {^(.*)\[([0-9]+)\]$} $register -> base offset] && [dict exists $element_width $base]} {
          set width [dict get $element_width $base]
          set source "$base\[[expr {[dict get $elements $base] - 1 - $offset / $width}]\]\[[expr {$offset % $width}]\]"
        } elseif {[regexp {^(.*)\[0\]\[([0-9]+)\]$} $register -> base offset] && [dict exists $element_width $base]} {
          set width [dict get $element_width $base]
          set source "$base\[[expr {$offset / $width}]\]\[[expr {$offset % $width}]\]"
        }
        if {[dict exists $activity $source]} {
          set values [dict get $activity $source]
        }
        set how offset
      }
      if {$values eq ""} {
        lappend unmatched [expr {$register ne "" ? $register : [$inst getName]}]
        continue
      }

      lassign $values toggles duty
      set output ""
      foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set output $pin
          break
        }
      }
      if {$output eq ""} {
        lappend unmatched "$register (no output net)"
        continue
      }
      if {$output eq "QN"} {
        set duty [expr {1.0 - $duty}]
      }
      set_power_activity -pins [get_pins [$inst getName]/$output] -activity $toggles -duty $duty -clock clk
      dict incr matched $how
    }

    # Annotate the data inputs from the workload as well
    set ports 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || ![dict exists $activity $name]} {
        continue
      }
      if {[llength [get_clocks -quiet $name]]} {
        continue
      }
      lassign [dict get $activity $name] toggles duty
      set_power_activity -input_ports [get_ports $name] -activity $toggles -duty $duty -clock clk
      incr ports
    }

    # Require every flop to be annotated
    set annotated [expr {[dict get $matched name] + [dict get $matched offset] + [dict get $matched state] + [dict get $matched tied]}]
    puts "ir_drop: workload activity on $annotated of [llength $flops] flops ([dict get $matched name] by name,\
      [dict get $matched offset] by offset, [dict get $matched state] one-hot, [dict get $matched tied] on ties) and $ports input ports,\
      $idle_spares spare flops idle with their clocks running"
    if {[llength $unmatched]} {
      set unmatched_file $out/$power_case.unmatched.txt
      set channel [open $unmatched_file w]
      puts $channel [join $unmatched \n]
      close $channel
      give_up "[llength $unmatched] of [llength $flops] flops have no workload activity,\
        such as [join [lrange $unmatched 0 2] {, }] (all in $unmatched_file)"
    }
    set activity_source "workload run, all $annotated functional flops annotated, $idle_spares spare flops idle"
  } else {
    set activity_source "ESTIMATE, inputs at OpenSTA's default of 0.1 per cycle, propagated through flops and logic"
  }
}

# Sum cell and macro power
# Give each SRAM the difference between 1.5 mW and its Liberty power, because the solver adds a set power to the Liberty figure rather than replacing it.
set sram_watts [expr {[harsher SRAM_MW 1.5 min] * 1e-3}]
set cell_watts 0.0
set srams 0
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match {TAPCELL*} [$master getName]]} {
    continue
  }
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    continue
  }
  set watts [lindex [sta::instance_power $sta_inst $scene] 3]
  if {[$master isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_watts - $watts}]
    incr srams
  } else {
    set cell_watts [expr {$cell_watts + $watts}]
  }
}
if {$srams != 10} {
  give_up "found $srams SRAMs, expected 10"
}
set case_watts [expr {$cell_watts + $srams * $sram_watts}]
set margin [harsher POWER_MARGIN 1.25 min]
puts [format "ir_drop: %s power %.2f mW (cells %.2f mW, %d SRAMs at %.2f mW), activity: %s" \
  $power_case [expr {1e3 * $case_watts}] [expr {1e3 * $cell_watts}] $srams [expr {1e3 * $sram_watts}] $activity_source]

# Write the bump sites of each net
# Sites lie on one grid, as many as fit on each axis, centred on the die, with VDD and VSS on alternate sites.
set supply 0.7
set pitch [harsher BUMP_PITCH 50 min]
set pad [harsher BUMP_PAD 16 max]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set columns [expr {int(floor($die_width / $pitch)) + 1}]
set rows [expr {int(floor($die_height / $pitch)) + 1}]
set sites {VDD {} VSS {}}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x [expr {[$die xMin] / double($dbu) + $die_width / 2 + ($i - ($columns - 1) / 2.0) * $pitch}]
    set y [expr {[$die yMin] / double($dbu) + $die_height / 2 + ($j - ($rows - 1) / 2.0) * $pitch}]
    dict lappend sites [expr {($i + $j) % 2 ? "VSS" : "VDD"}] [list $x $y]
  }
}

# Solve each rail at the case power
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  if {[llength [dict get $sites $net]] == 0} {
    give_up "$net has no bump site on a $pitch um grid over a [format %.1f $die_width] x [format %.1f $die_height] um die"
  }
  set source_file $out/$net.$power_case.vsrc
  set channel [open $source_file w]
  foreach site [dict get $sites $net] {
    puts $channel [format "%.3f, %.3f, %.3f, %.3f" {*}$site $pad [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $channel
  puts "ir_drop: $net fed from [llength [dict get $sites $net]] bumps of $pad um at $pitch um pitch"

  if {[catch {tee -variable report -quiet [list analyze_power_grid -net $net -vsrc $source_file -voltage_file $out/$net.$power_case.voltage.csv]} message]} {
    give_up "analyze_power_grid on $net: $message"
  }
  if {![regexp {Worstcase IR drop: *([-0-9.eE+]+) V} $report -> drop]} {
    puts $report
    give_up "no worst drop in the report of $net"
  }

  # Scale the drop to the design case, since a static solve is linear in its load currents
  set design_drop [expr {$margin * abs($drop)}]
  puts [format "ir_drop: RESULT %s %s %.4f %.6f %.6f" $power_case $net [expr {1e3 * $margin * $case_watts}] [expr {abs($drop)}] $design_drop]
}
exit 0
