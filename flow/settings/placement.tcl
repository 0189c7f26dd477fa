# Mesquite placement settings

# Placement
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set place_density 0.62
set clock_wire_layer M5
set signal_layers M2-M7
set clock_layers M4-M7

# Spare cells
# The kit has no multiplexer, so AO22 with a spare inverter on one select stands in for one.
set spare_cells {NAND2x1 nand2 NOR2x1 nor2 INVx1 inv_0 INVx1 inv_1 BUFx2 buf AOI21x1 aoi21 OAI21x1 oai21 AO22x1 ao22 XOR2x1 xor2 SDFHx1 flop_0 SDFHx1 flop_1}
set spare_flavor L
set spare_tie TIELOx1
set spare_pitch 22.0
set spare_snap 10.0
set spare_clocks {clk hclk}
set spare_clock_votes 16

# Ties
set tie_separation 0.5
