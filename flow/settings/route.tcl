# Mesquite routing settings

# Routing
set route_layer_adjustment 0.25
set route_setup_margin 0
set route_hold_margin 10
set route_iterations 64
