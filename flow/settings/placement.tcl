# Mesquite placement settings

# Placement
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set place_density 0.62
set clock_wire_layer M5
set signal_layers M2-M7
set clock_layers M4-M7
