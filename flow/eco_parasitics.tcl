# Mesquite ECO extraction

source flow/common.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT)

# Extract with the kit's one rule set, which serves every corner
# The cut layers carry the platform's via resistance, as sign-off sets it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Write the wires for the timing sessions
# The timer undercounts the capacitance that extract_parasitics annotates in its own session, so the timing reads this file instead.
write_spef $out/parasitics.spef
puts "eco_parasitics: written $out/parasitics.spef"
