# Mesquite scan chain check

# Trace a net back through buffers and inverters to the cell or port that drives it
# Returns the driver's name and the number of inverters on the way.
proc chain_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list [string map {\\ {}} [$driver getName]] $inversions]
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list "" $inversions]
}

# Walk every chain of a chain file in a database, and count what does not match
proc check_chains {chain_file} {
  set block [ord::get_db_block]
  set failures 0
  set chains 0
  set chained [dict create]
  set handle [open $chain_file]
  set lines [split [read $handle] \n]
  close $handle
  lappend lines "chain end"
  set cells {}
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line " "]
    if {[lindex $fields 0] ne "chain"} {
      lappend cells $fields
      if {[lindex $fields 1] eq "flop"} {
        dict set chained [lindex $fields 2] 1
      }
      continue
    }

    # Check the chain read so far, from its scan_in port to its scan_out port
    if {[info exists scan_in]} {
      incr chains
      set source $scan_in
      set parity 0
      set flops 0
      foreach cell $cells {
        lassign $cell position kind name clock expected
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
          puts "check_chains: FAIL chain $chain: $name is not in the database"
          incr failures
          break
        }
        set pin [$inst findITerm [expr {$kind eq "flop" ? "SI" : "D"}]]
        lassign [chain_source [$pin getNet]] found inversions
        set parity [expr {($parity + $inversions) % 2}]
        if {$found ne $source || $parity != $expected} {
          puts "check_chains: FAIL chain $chain position $position: $name is fed by '$found' with parity $parity, expected '$source' with parity $expected"
          incr failures
          break
        }
        if {$kind eq "flop"} {
          set parity [expr {1 - $parity}]
          incr flops
        }
        set source $name
      }
      lassign [chain_source [[$block findBTerm $scan_out] getNet]] found inversions
      set parity [expr {($parity + $inversions) % 2}]
      if {$found ne $source || $parity != $inverted || $flops != $length} {
        puts "check_chains: FAIL chain $chain: $scan_out is fed by '$found' with parity $parity after $flops flops, expected '$source' with parity $inverted after $length flops"
        incr failures
      }
    }
    if {[lindex $fields 1] eq "end"} {
      break
    }
    lassign $fields - chain - length - lockups - scan_in - scan_out - inverted
    set cells {}
  }
  if {$chains == 0} {
    puts "check_chains: FAIL no chains in $chain_file"
    incr failures
  }

  # Count the spare flops, which must stay off the chains with a tied scan input, and every other scan flop, which must be on one
  set spare_flops 0
  set unchained 0
  foreach inst [$block getInsts] {
    if {![string match {SDF*} [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[string match {spare_*} $name]} {
      incr spare_flops
      set driver [lindex [chain_source [[$inst findITerm SI] getNet]] 0]
      if {[dict exists $chained $name] || ![string match {spare_*_tielo} $driver]} {
        puts "check_chains: FAIL spare flop $name is on a chain or its scan input is fed by '$driver', not its cluster's tie"
        incr failures
      }
    } elseif {![dict exists $chained $name]} {
      puts "check_chains: FAIL scan flop $name is on no chain"
      incr unchained
      incr failures
    }
  }
  puts "check_chains: $spare_flops spare flops left out by name, $unchained other scan flops on no chain"
  puts "check_chains: $chains chains traced, $failures failures"
  return $failures
}
