# Mesquite scan chains

source flow/common.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_root {net} {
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
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Replace an instance by another master in the same place, keeping its name and nets
proc replace_master {inst master} {
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create [ord::get_db_block] $master $name]
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus PLACED
  foreach {pin net} $connections {
    set iterm [$new findITerm $pin]
    if {$iterm ne "NULL"} {
      $iterm connect $net
    }
  }
  return $new
}

# Sort scan flops by clock
# Flops of the TAP clock stay off the chains, so their scan twins go back to plain flops.
# Spare flops stay off the chains, with their scan input and enable tied.
set flops [dict create]
set returned 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  if {[string match {spare_*} [$inst getName]]} {
    incr spare_flops
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan: no clock port found behind [$inst getName]"
  }
  if {$clock in $scan_off_clocks} {
    foreach {flop twin} $scan_cell_map {
      if {[regexp "^${twin}_(ASAP7_75t_.)\$" $master_name -> suffix]} {
        replace_master $inst [$db findMaster ${flop}_$suffix]
        incr returned
      }
    }
    continue
  }
  dict lappend flops $clock $inst
}
puts "scan: returned $returned flops of [join $scan_off_clocks {, }] to plain flops"
puts "scan: left $spare_flops spare flops off the chains"
foreach clock [dict keys $flops] {
  puts "scan: [llength [dict get $flops $clock]] scan flops on $clock"
}

# Order each clock's flops in columns, up one column and down the next
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
proc column_key {inst} {
  global core_left scan_column
  lassign [$inst getLocation] x y
  set column [expr {int(([microns $x] - $core_left) / $scan_column)}]
  set along [expr {$column % 2 ? -$y : $y}]
  return [list $column $along]
}
set order {}
foreach clock $scan_clock_order {
  set keyed {}
  foreach inst [dict get $flops $clock] {
    lappend keyed [list {*}[column_key $inst] $inst $clock]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lrange $item 2 3]
  }
}
if {[llength $order] != [tcl::mathop::+ {*}[lmap clock [dict keys $flops] {llength [dict get $flops $clock]}]]} {
  error "scan: a clock with scan flops is missing from the chain order"
}

# Cut the order into chains of equal length
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $scan_chains}]
  lappend chains [lrange $order $start [expr {$end - 1}]]
  set start $end
}

# Keep a synchronizer's first stage away from a chain's end and from a clock change
# Swap it with the flop before it, so that scan_out and the lockup latches never hang on a metastable stage.
proc protected_end {chain index} {
  global synchronizer_first_stage
  set name [[lindex $chain $index 0] getName]
  return [string match $synchronizer_first_stage $name]
}
set moved 0
set checked {}
foreach cells $chains {
  set ends [list [expr {[llength $cells] - 1}]]
  for {set i 0} {$i < [llength $cells] - 1} {incr i} {
    if {[lindex $cells $i 1] ne [lindex $cells [expr {$i + 1}] 1]} {
      lappend ends $i
    }
  }
  foreach end $ends {
    set i $end
    while {$i > 0 && [protected_end $cells $i] && [lindex $cells $i 1] eq [lindex $cells [expr {$i - 1}] 1]} {
      set held [lindex $cells $i]
      lset cells $i [lindex $cells [expr {$i - 1}]]
      lset cells [expr {$i - 1}] $held
      incr moved
      if {![protected_end $cells $end]} {
        break
      }
      incr i -1
    }
    if {[protected_end $cells $end]} {
      error "scan: chain end [[lindex $cells $end 0] getName] is a synchronizer first stage"
    }
  }
  lappend checked $cells
}
set chains $checked
puts "scan: moved $moved synchronizer first stages away from chain ends"

# Connect a new net between an output and inputs
proc new_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $driver connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

# Place a new cell near a point and let the legalizer find its site
proc new_cell {master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Give a net a driver output, creating a net for it when it has none
proc output_net {iterm name} {
  if {[$iterm getNet] ne "NULL"} {
    return [$iterm getNet]
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $iterm connect $net
  return $net
}

# Stitch each chain from its scan_in port to its scan_out port
# A lockup latch on the launching clock goes wherever the chain changes clock, so the next flop sees the data half a cycle late.
# The scan ports count as cells of the port clock, since the tester times scan data against it.
if {[$block findBTerm $scan_port_clock] eq "NULL" || [[$block findBTerm $scan_port_clock] getNet] eq "NULL"} {
  error "scan: no net on the port clock $scan_port_clock"
}
set lockups 0

# Clock each lockup latch from its clock's port net, not from the flop's own net
# A flop behind a clock gate would put the latch on the gated branch, whose tree lies near the gate's registers and not where the latch stands (75 ps of clock slew at TT on chain 22). The gates are open in shift, so both nets give the same edges.
proc free_clock_net {clock} {
  set bterm [[ord::get_db_block] findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: no net on the clock port $clock"
  }
  return [$bterm getNet]
}
set handle [open $out/chains.txt w]
puts $handle "# Mesquite scan chains, written by flow/scan_stitch.tcl from the placed database"
puts $handle "# chain NAME flops N lockups L scan_in PORT scan_out PORT inverted P"
puts $handle "# Each chain line is followed by its cells from scan_in to scan_out: POSITION KIND INSTANCE CLOCK PARITY,"
puts $handle "# where PARITY is the number of inversions, modulo 2, between scan_in and the cell's data input."
set chain -1
foreach cells $chains {
  incr chain
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }

  # Buffer the scan input beside its pin
  set pin_box [$scan_in getBBox]
  set buffer [new_cell $scan_port_buffer "scan_in_buffer_$chain" [$pin_box xMin] [$core yMin]]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  [$buffer findITerm A] connect $in_net
  set previous [$buffer findITerm Y]
  set previous_name "scan_chain_${chain}_in"

  # Count the scan input as launched by the port clock, so that a chain starting on another clock begins with a lockup latch
  set previous_clock $scan_port_clock
  set previous_clock_net [[$block findBTerm $scan_port_clock] getNet]

  set lines {}
  set position 0
  set parity 0
  set chain_lockups 0
  foreach item $cells {
    lassign $item flop clock
    set si [$flop findITerm SI]

    # Put a lockup latch between clocks
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      lassign [$flop getLocation] x y
      set latch [new_cell $lockup_cell "scan_lockup_${chain}_$chain_lockups" $x $y]
      [$latch findITerm CLK] connect $previous_clock_net
      [$latch findITerm D] connect [output_net $previous $previous_name]
      set previous [$latch findITerm Q]
      set previous_name "scan_lockup_${chain}_${chain_lockups}_q"
      lappend lines [list $position lockup [$latch getName] $previous_clock $parity]
      incr position
      incr chain_lockups
    }

    # Feed the flop from the previous cell
    set net [output_net $previous $previous_name]
    $si connect $net
    lappend lines [list $position flop [string map {\\ {}} [$flop getName]] $clock $parity]
    incr position
    set parity [expr {1 - $parity}]
    set previous [$flop findITerm QN]
    set previous_name "scan_chain_${chain}_$position"
    set previous_clock $clock
    set previous_clock_net [free_clock_net $clock]
  }

  # End a chain that leaves the port clock with a lockup latch, because the tester samples scan_out against that clock
  if {$previous_clock ne $scan_port_clock} {
    lassign [[lindex $cells end 0] getLocation] x y
    set latch [new_cell $lockup_cell "scan_lockup_${chain}_$chain_lockups" $x $y]
    [$latch findITerm CLK] connect $previous_clock_net
    [$latch findITerm D] connect [output_net $previous $previous_name]
    set previous [$latch findITerm Q]
    set previous_name "scan_lockup_${chain}_${chain_lockups}_q"
    lappend lines [list $position lockup [$latch getName] $previous_clock $parity]
    incr position
    incr chain_lockups
  }

  # Drive the scan output from the last flop in place of the tie
  set out_net [$scan_out getNet]
  set port_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan: scan_out\[$chain\] has no port buffer"
  }
  set tie_net [[$port_buffer findITerm A] getNet]
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect [output_net $previous $previous_name]
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }

  # Write the chain
  set flop_count [llength $cells]
  puts $handle [format "chain %d flops %d lockups %d scan_in scan_in\[%d\] scan_out scan_out\[%d\] inverted %d" \
    $chain $flop_count $chain_lockups $chain $chain $parity]
  foreach line $lines {
    puts $handle [join $line " "]
  }
  puts [format "scan: chain %2d  %d flops  %d lockups  inverted %d  from %s to %s" $chain $flop_count $chain_lockups $parity \
    [[lindex $cells 0 0] getName] [[lindex $cells end 0] getName]]
  incr lockups $chain_lockups
}
close $handle
puts "scan: [llength $chains] chains, $total flops, $lockups lockup latches"

# Legalize the new buffers and latches
detailed_placement
check_placement -verbose
global_connect

# Trace every chain back from its scan_out port
source flow/check_chains.tcl
if {[check_chains $out/chains.txt]} {
  error "scan: the chains in the database do not match $out/chains.txt"
}

write_db $out/scan.odb
puts "scan: written $out/scan.odb and $out/chains.txt"
