# Mesquite ECO extraction

source flow/common.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT)

# Check that the cut layers carry via resistance
# The technology LEF states none, so the extraction takes what the platform's set_layer_rc left in the database.
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
  if {[[[ord::get_db_tech] findLayer $layer] getResistance] <= 0} {
    error "eco_parasitics: $layer has no via resistance in $::env(INPUT)"
  }
}

# Extract with the kit's one rule set, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Write the wires for the timing sessions
# The timer undercounts the capacitance that extract_parasitics annotates in its own session, so the timing reads this file instead.
write_spef $out/parasitics.spef
puts "eco_parasitics: written $out/parasitics.spef"
