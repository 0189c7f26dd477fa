# Mesquite port and margin constraints

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram Liberty is typical only, so its macros carry twice the usual derate in every mode.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers
# The block's timing models are written without them, because write_timing_model counts a port's driver into every arc.
if {!([info exists ::without_driving_cell] && $::without_driving_cell)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Loads
set_load 2.0 [get_ports {cor_valid cor_data[*] ph_valid ph_data[*]}]
set_load 5.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp tap_tdo}]
set_load 5.0 [get_ports {scan_out[*]}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Symbol stream from the equalizer
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 500 [get_ports {sym_valid sym_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {sym_valid sym_data[*]}]

# Correction to the equalizer
set_output_delay {*}$core_edge -max 560 [get_ports {cor_valid cor_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {cor_valid cor_data[*]}]

# Phase word to carrier recovery
set_output_delay {*}$core_edge -max 620 [get_ports {ph_valid ph_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {ph_valid ph_data[*]}]

# AHB-Lite slave
set fabric_edge [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hmastlock ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_edge -max 2000 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 2000 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# Time the fabric reset like an AHB input, because the fabric flops take it directly.
set_input_delay {*}$fabric_edge -max 2000 [get_ports hresetn]
set_input_delay {*}$fabric_edge -min 0 [get_ports hresetn]

# Test access port, 40% of the TCK period
set tap_edge [at_mean_arrival tck]
set tap_budget [expr {0.4 * [get_property [get_clocks tck] period]}]
set_input_delay {*}$tap_edge -max $tap_budget [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_edge -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_edge -max $tap_budget [get_ports tap_tdo]
set_output_delay {*}$tap_edge -min 0 [get_ports tap_tdo]

# Scan data, 40% of the core clock's period in every mode
# The tester shifts only in the shift mode, at 100 MHz, but the other modes keep a bound on these ports too.
set scan_edge [at_mean_arrival clk]
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$scan_edge -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$scan_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0 [get_ports {scan_out[*]}]
