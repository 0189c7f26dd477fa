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
