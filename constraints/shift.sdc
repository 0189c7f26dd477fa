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

# Drop the hold checks between clk and hclk at the D pins of scan flops.
# The SDFH cells' Liberty times D against the clock whatever SE is, beside its !SE arcs, so case analysis on scan_en leaves D timed. In shift every scan flop takes SI and D captures nothing.
# Scan flops exist from the scan stage on, so both lists are empty before it.
proc scan_data_pins {clock} {
  set pins {}
  foreach flop [all_registers -edge_triggered -clock [get_clocks $clock] -cells] {
    if {[string match SDFH* [get_property $flop ref_name]]} {
      lappend pins {*}[get_pins -of_objects $flop -filter "lib_pin_name == D"]
    }
  }
  return $pins
}

set hclk_scan_data [scan_data_pins hclk]
if {[llength $hclk_scan_data]} {
  # The hclk scan flops take SI in shift, so nothing that clk launches is captured at their D pins
  set_false_path -hold -from [get_clocks clk] -to $hclk_scan_data
}

set clk_scan_data [scan_data_pins clk]
if {[llength $clk_scan_data]} {
  # The clk scan flops take SI in shift, so nothing that hclk launches is captured at their D pins
  set_false_path -hold -from [get_clocks hclk] -to $clk_scan_data
}
