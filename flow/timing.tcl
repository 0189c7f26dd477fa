# Mesquite stage timing

source flow/common.tcl
set out $::env(STAGE_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
read_db $::env(INPUT)
source $platform_dir/liberty_suppressions.tcl
foreach file [liberty_files $corner] {
  read_liberty $file
}

# Estimate or extract the wires before the constraints, so that port budgets see the real clock arrival
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$::env(PARASITICS) eq "extracted"} {
  # Read the extraction back from SPEF, because extract_parasitics alone leaves the timer without wire parasitics
  define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/${mode}_${corner}.spef
  read_spef $out/${mode}_${corner}.spef
  file delete $out/${mode}_${corner}.spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Free the scan enable in shift mode
# OpenSTA passes no edge through a clock gate whose test enable is held high, so the registers behind the gates would go untimed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Write the worst paths and the clock skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/${mode}_${corner}_hold.rpt
tee -file $out/${mode}_${corner}_skew.rpt -quiet {report_clock_skew}

# Write one summary line
set line [format "%-8s %-3s setup_wns %9.1f setup_tns %11.1f hold_wns %9.1f hold_tns %11.1f" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts "timing: $line"
set handle [open $out/${mode}_${corner}.txt w]
puts $handle $line
close $handle
