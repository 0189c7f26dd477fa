# Mesquite clock tree

source flow/common.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Load the slow and fast corners together, so that repair sees setup and hold at once
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach file [liberty_files SS] {
  read_liberty -corner slow $file
}
foreach file [liberty_files FF] {
  read_liberty -corner fast $file
}

# Read the functional constraints with ideal clocks
# The scan enable and the test mode are left free, so that shift paths and the reset bypass get repaired too.
proc read_flow_constraints {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]
}
read_flow_constraints
set_dont_use $repair_dont_use
source $platform_dir/setRC.tcl

# Estimate clock wires on M5, because the platform's clock estimate assumes a far more resistive layer.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the scan enable at its pin
# buffer_ports passed it over under case analysis, so it still drives every scan flop straight from the port.
set pin_box [[$block findBTerm scan_en] getBBox]
set pin_location [list [expr {[$pin_box xMin] / 1000.0}] [expr {[[$block getCoreArea] yMin] / 1000.0}]]
insert_buffer -net [get_nets scan_en] -buffer_cell $scan_port_buffer -buffer_name scan_en_buffer -location $pin_location
estimate_parasitics -placement

# Find the clock port behind a clock net through buffers only, or nothing behind a clock gate
proc ungated_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Take the SRAM clock gates off the clock nets
# Each macro is clocked by its own gate, which the tree builder would hang on a macro tree of its own, clocked well before the registers.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_net [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$macro_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    } elseif {[$iterm getInst] ne $inst} {
      error "cts: the clock of [$inst getName] also drives [[$iterm getInst] getName]"
    }
  }
  if {$gate eq "" || ![string match {ICG*} [[$gate getMaster] getName]]} {
    error "cts: [$inst getName] is not clocked by a clock gate"
  }
  set pin [$gate findITerm CLK]
  set clock [ungated_root [$pin getNet]]
  if {$clock eq ""} {
    error "cts: the gate of [$inst getName] is not clocked from a port"
  }
  lappend macro_gates $inst $gate $clock
  $pin disconnect
}
puts "cts: [expr {[llength $macro_gates] / 3}] SRAM clock gates set aside"

# Move each register clock gate to the middle of the registers that it clocks
# The placer pulls a gate toward the logic of its enable, and a gate far from its registers gives its branch a long first wire and an early clock at the gate.
set moved 0
foreach inst [$block getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] ne $inst} {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "cts: clock gate [$inst getName] clocks nothing"
  }
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement
puts "cts: $moved register clock gates moved to the middle of their registers"

# Build the trees of clk, hclk and tck
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable -apply_ndr none -dont_use_dummy_load
report_clock_skew

# Hang each SRAM clock gate on the register tree, beside the macro's clock pin, from the input of the nearest leaf buffer of its clock
# The gate takes the place of a leaf buffer, so it is sized like one, because the RTL's ICGx1 would give the 25 fF clock pin about 290 ps of slew at SS.
proc leaf_buffers {clock} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0 && [string match {BUF*} [[[$driver getInst] getMaster] getName]] && [ungated_root $net] eq $clock} {
      lassign [[$driver getInst] getLocation] x y
      lappend leaves [list [$driver getInst] $x $y]
    }
  }
  return $leaves
}
set count 0
foreach {macro gate clock} $macro_gates {
  if {![info exists leaves($clock)]} {
    set leaves($clock) [leaf_buffers $clock]
  }
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves($clock) {
    lassign $leaf buffer x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of the $clock tree for [$macro getName]"
  }
  set parent [[$best findITerm A] getNet]
  $gate swapMaster [$db findMaster $macro_gate_cell]
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $parent
  incr count
  puts [format "cts: %s gate %s clocked from %s beside %s, %.1f um away" [$macro getName] [$gate getName] [$parent getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# Move each register that the tree builder left on a branch net to the nearest leaf buffer below that branch
# Such a register sees the branch's long wire and its load of leaf buffers (70 ps of slew at TT on one run), and a clock one leaf earlier than its neighbours.
proc leaves_below {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match {clkbuf_*} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[string match {clkbuf_leaf_*} [$inst getName]]} {
      lappend leaves $inst
    } elseif {$output ne "NULL"} {
      lappend leaves {*}[leaves_below $output]
    }
  }
  return $leaves
}
set moved 0
foreach net [$block getNets] {
  set registers {}
  set branch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match {clkbuf_*} [$inst getName]]} {
      set branch 1
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {!$branch || [llength $registers] == 0} {
    continue
  }
  set branch_leaves [leaves_below $net]
  if {[llength $branch_leaves] == 0} {
    error "cts: [$net getName] drives registers and buffers but no leaf buffer"
  }
  foreach pin $registers {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $branch_leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set target [[$best findITerm Y] getNet]
    $pin disconnect
    $pin connect $target
    incr moved
    puts [format "cts: %s moved from branch net %s to leaf net %s, %.1f um away" [[$pin getInst] getName] [$net getName] [$target getName] [expr {$best_distance / 1000.0}]]
  }
}
puts "cts: moved $moved registers from branch nets to leaf nets"

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the tree built, so that port budgets count from the mean register arrival
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_skew
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min

# Repair slews and loads, then setup and hold at both corners
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -hold -setup_margin $cts_setup_margin -hold_margin $cts_hold_margin -repair_tns 100 -verbose

# Legalize the repairs
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

puts "cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_clock_skew
write_db $out/cts.odb
puts "cts: written $out/cts.odb"
