# Mesquite scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]

# Hold the scan enable high, because every flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# Hold the test mode high, because the SCAN instruction is loaded before any shift clock runs.
set_case_analysis 1 [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]

source constraints/interfaces.sdc
source constraints/crossings.sdc

# Widen the margin between clk and hclk by the 500 ps of skew that the tester may leave between their pins in shift.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks hclk] -setup 530
set_clock_uncertainty -from [get_clocks hclk] -to [get_clocks clk] -setup 530
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks hclk] -hold 508
set_clock_uncertainty -from [get_clocks hclk] -to [get_clocks clk] -hold 508

# Drop the hold checks between clk and hclk at the data pins of scan flops, because with scan_en high every scan flop takes SI and its D pin captures nothing.
# The pins are found once scan flops exist, so the exceptions apply from the scan stage on.
set scan_data_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "direction == input && lib_pin_name == D"]
if {[llength $scan_data_pins]} {
  set_false_path -hold -from [get_clocks clk] -through $scan_data_pins -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks hclk] -through $scan_data_pins -to [get_clocks clk]
}
