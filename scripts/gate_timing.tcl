# Clock gate timing

source flow/common.tcl
set corner $::env(CORNER)
set out $::env(OUT)
read_db $::env(INPUT)
source $platform_dir/liberty_suppressions.tcl
foreach file [liberty_files $corner] {
  read_liberty $file
}

# Extract the wires and read them back, as the stage timing does
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/gate_timing_$corner.spef
read_spef $out/gate_timing_$corner.spef
file delete $out/gate_timing_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Return the latest rising clock arrival at a pin, in ps as the kit states time
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    puts "gate_timing: FAIL no clock arrival at [get_full_name $pin]"
    exit 1
  }
  return $arrival
}

# Measure each gate: its clock, the clock at its registers, and the setup slack of its enable
set handle [open $out/gate_timing_$corner.tsv w]
puts $handle "gate\tclock_at_gate_ps\tregisters\tmean_clock_at_registers_ps\tearlier_by_ps\tenable_setup_slack_ps"
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
  puts "gate_timing: FAIL no clock gate in the design"
  exit 1
}
foreach gate $gates {
  set name [get_full_name $gate]
  set gate_clock [clock_arrival [get_pins $name/CLK]]
  set sinks [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"]
  set registers {}
  set frontier $sinks
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin $frontier {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match "*BUF*" $master] || [string match "*INV*" $master]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend next {*}[get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        }
      } else {
        lappend registers $pin
      }
    }
    set frontier $next
  }
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  set mean [expr {$total / [llength $registers]}]
  set slack [get_property [get_pins $name/ENA] slack_max]
  puts $handle [format "%s\t%.1f\t%d\t%.1f\t%.1f\t%.1f" $name $gate_clock [llength $registers] \
    $mean [expr {$mean - $gate_clock}] $slack]
  puts "gate_timing: $name: [llength $registers] registers, clock [format %.1f [expr {$mean - $gate_clock}]] ps earlier at the gate, enable slack [format %.1f $slack] ps"
}
close $handle
