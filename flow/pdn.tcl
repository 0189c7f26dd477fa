# Mesquite power grid

source flow/common.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT)

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, mesh and top straps
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $stripe_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M7 -width $riser_width -spacing [expr {$riser_pitch / 2 - $riser_width}] -pitch $riser_pitch -offset $riser_offset
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] -pitch $strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Step up through M7 risers rather than stacking from M5 to M8, because pdngen drops every such stack that meets M6 metal.
# Space the cuts apart, because the stock via arrays break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAM supply pins on M4 from M5
define_pdn_grid -name macros -macro -cells [list $window_macro $log_macro] -voltage_domains CORE -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $mesh_pitch -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check that every supply reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/pdn.odb
puts "pdn: written $out/pdn.odb"
