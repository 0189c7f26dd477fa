# Mesquite floorplan settings

# Floorplan
set die_width 124.416
set die_height 185.760
set target_utilization 0.54
set core_aspect 1.5
set core_margin 2.16
set west_band 20.0
set pair_channel 10.0
set macro_gap 14.0
set macro_halo {1.08 0.54}
set log_gap 2.16
set place_growth 1.10
set utilization_tolerance 0.04
set pin_layer_west M4
set pin_layer_south M5

# Scan twins, whose extra area the floorplan allows for
set scan_cell_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
