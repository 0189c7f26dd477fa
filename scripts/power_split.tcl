# Mesquite clock-pin power

proc give_up {reason} {
  puts "power_split: FAIL $reason"
  exit 1
}

foreach name {LIBS ODB SPEF PORTS ACTIVITY SINKS PROBES DIR} {
  if {![info exists ::env(POWER_SPLIT_$name)]} {
    give_up "POWER_SPLIT_$name is not set"
  }
}
set out $::env(POWER_SPLIT_DIR)

# Read the power run's own inputs, in its order
foreach lib $::env(POWER_SPLIT_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_SPLIT_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPLIT_SPEF)] 1]
read_spef $::env(POWER_SPLIT_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SPLIT_PORTS)
namespace eval ::so {}
source $::env(POWER_SPLIT_ACTIVITY)
puts "power_split: inputs read and annotated"

# Find the sinks and their clock pins
foreach inst [sta::network_leaf_instances] {
  set by_name([string map {\\ {}} [get_full_name $inst]]) $inst
}
set sinks {}
set keep [dict create]
set file [open $::env(POWER_SPLIT_SINKS)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name clock_pin
  if {![info exists by_name($name)]} {
    give_up "sink $name is not in the database"
  }
  set inst $by_name($name)
  set found 0
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $clock_pin} {
      dict set keep [get_full_name $pin] 1
      set found 1
    }
  }
  if {!$found} {
    give_up "sink $name has no pin $clock_pin"
  }
  lappend sinks $name $inst
}
close $file
puts "power_split: [expr {[llength $sinks] / 2}] sinks"

proc write_sinks {file phase sinks} {
  foreach {name inst} $sinks {
    puts $file [join [list $phase $name {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
}

# Record the sinks' power as annotated
set table [open $out/sinks.tsv w]
write_sinks $table annotated $sinks

# Stop every pin but the sinks' clock pins
# Each duty stays as annotated, because the when conditions of the clock pins' power tables are weighted by the other pins' duties.
set stopped 0
set unlisted 0
foreach pin [get_pins -hierarchical *] {
  set full [get_full_name $pin]
  if {[dict exists $keep $full]} {
    continue
  }
  set name [string map {\\ {} / .} $full]
  if {[info exists ::so::activity($name)]} {
    set duty [lindex $::so::activity($name) 1]
  } else {
    set duty [lindex [get_property $pin activity] 1]
    incr unlisted
  }
  sta::set_power_pin_activity $pin 0 $duty
  incr stopped
}
puts "power_split: stopped $stopped pins, $unlisted of them without an annotated duty"

# Record the sinks' power with only the clock pins toggling
write_sinks $table clock_only $sinks
close $table

# Record the check instances' pins
set table [open $out/probes.tsv w]
set file [open $::env(POWER_SPLIT_PROBES)]
while {[gets $file name] >= 0} {
  if {![info exists by_name($name)]} {
    give_up "check instance $name is not in the database"
  }
  foreach pin [get_pins -of_objects $by_name($name)] {
    set full [get_full_name $pin]
    set key [string map {\\ {} / .} $full]
    set activity [expr {[info exists ::so::activity($key)] ? $::so::activity($key) : "- -"}]
    puts $table [join [list $name [get_property $pin lib_pin_name] \
      [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] {*}$activity] \t]
  }
}
close $file
close $table

puts "power_split: finished unlisted=$unlisted"
