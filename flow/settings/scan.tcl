# Mesquite scan settings

# Scan
set scan_chains 24
set scan_column 2.16
set scan_clock_order {clk hclk}
set scan_port_clock clk
set scan_off_clocks {tck}
set synchronizer_first_stage {*first_stage*}
set lockup_cell DLLx1_ASAP7_75t_L
set scan_port_buffer BUFx2_ASAP7_75t_R
