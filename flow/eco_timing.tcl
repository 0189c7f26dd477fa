# Mesquite ECO timing

source flow/common.tcl
set out $::env(STAGE_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set spef $::env(SPEF)

# Read the corner's Liberty, with clock gates from the run-time copies
source $platform_dir/liberty_suppressions.tcl
foreach file [liberty_files $corner] {
  set gated [file join $::env(LIBERTY_DIR) [file tail $file]]
  read_liberty [expr {[file exists $gated] ? $gated : $file}]
}
read_db $::env(INPUT)

# Read the wires, the constraints, and the wires again
# A load that the SDC sets after its first clock arrival is timed wrongly until the SPEF is read once more.
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $spef
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Check that every loaded net has its wires
# Unused input ports and the spare cells' open outputs drive nothing and have no wires, so only drivers with loads count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $text -> count names partial]} {
  error "eco_timing: cannot read the parasitic annotation report"
}
set block [ord::get_db_block]
set bare {}
foreach name $names {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    if {[$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] > 0} {
      lappend bare $name
    }
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
    continue
  }
  lappend bare $name
}
puts "eco_timing: $count unannotated drivers, [llength $bare] of them with loads, $partial partly annotated"
if {[llength $bare]} {
  error "eco_timing: $mode $corner has loaded nets without wires: $bare"
}

# List the endpoints near a violation, the worst slack of each
proc write_endpoints {side limit file} {
  set worst [dict create]
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
    # Leave out a latch's setup check, whose slack reads zero once it borrows although its open phase has room left.
    # The borrowed time moves to the paths behind the latch, which are listed themselves.
    if {$side eq "max" && [$end is_latch_check]} {
      continue
    }
    set pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  set handle [open $file w]
  dict for {pin slack} $worst {
    puts $handle [format "%s %.2f" $pin $slack]
  }
  close $handle
  return [dict size $worst]
}
set hold_count [write_endpoints min 20 $out/${mode}_${corner}_hold.txt]
set setup_count [write_endpoints max 400 $out/${mode}_${corner}_setup.txt]
puts "eco_timing: $mode $corner has $hold_count hold endpoints under 20 ps and $setup_count setup endpoints under 400 ps"

# List the data-path cells of each endpoint close to a setup miss, from the endpoint back to the launching register
set handle [open $out/${mode}_${corner}_setup_cells.txt w]
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 20] {
  if {[$end is_latch_check]} {
    continue
  }
  set cells {}
  foreach pin [[$end path] pins] {
    set name [get_full_name $pin]
    if {[regexp {/(CLK|QN|Q)$} $name]} {
      break
    }
    if {[regexp {^(.*)/Y$} $name -> cell]} {
      lappend cells $cell
    }
  }
  puts $handle [format "%s %.2f %s" [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]] $cells]
}
close $handle

# List the pins over their slew limit, as sign-off's electrical check reads them
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slews [dict create]
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
    dict set slews $pin [list $limit $slew]
  } elseif {[string match "*VIOLATED*" $line]} {
    error "eco_timing: cannot read the slew report line '$line'"
  }
}
set handle [open $out/${mode}_${corner}_slew.txt w]
dict for {pin values} $slews {
  puts $handle [join [list $pin {*}$values] " "]
}
close $handle
puts "eco_timing: $mode $corner has [dict size $slews] pins over their slew limit"

# Write the worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out/${mode}_${corner}_hold.rpt

# Write one summary line
set line [format "%-8s %-3s setup_wns %9.1f setup_tns %11.1f hold_wns %9.1f hold_tns %11.1f" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts "eco_timing: $line"
set handle [open $out/${mode}_${corner}.txt w]
puts $handle $line
close $handle
