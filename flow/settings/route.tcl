# Mesquite routing settings

# Routing
set route_layer_adjustment 0.25
set route_setup_margin 0
set route_hold_margin 10
set route_iterations 64

# Decap and fill
# Decap of both flavours goes in first, and fill takes the gaps narrower than the smallest decap.
set decap_cells {}
foreach flavor {L R} {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$flavor
  }
}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
