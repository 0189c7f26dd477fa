# Mesquite functional ECO: cone copy

source flow/common.tcl
set out $::env(STAGE_DIR)
set prefix $::env(PREFIX)
read_db $::env(INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# Find the combinational cells that drive nothing
proc dead_cells {block} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$outputs > 0 && $loads == 0} {
      lappend dead $inst
    }
  }
  return $dead
}

# Count the spare cells, which the base names spare_*
proc spare_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Trace a net back through buffers to its source
proc net_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "none"
    }
    set master [[$driver getInst] getMaster]
    if {[string match TIEHI* [$master getName]]} {
      return "tie 1"
    }
    if {[string match TIELO* [$master getName]]} {
      return "tie 0"
    }
    if {![string match BUF* [$master getName]]} {
      return "pin [[$driver getInst] getName] [[$driver getMTerm] getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Find a cell or port by its netlist name, which the database keeps with escaped brackets
proc find_object {kind name} {
  global block
  foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# Read the plan
set handle [open $::env(PLAN)]
set plan [split [string trim [read $handle]] \n]
close $handle

# Note by name the cells that drive nothing before the edit
# Spare gates have open outputs, so the sweep judges each cell against this list rather than by the count.
set dead_before [dict create]
set spare_dead 0
foreach inst [dead_cells $block] {
  dict set dead_before [$inst getName] 1
  if {[string match spare_* [$inst getName]]} {
    incr spare_dead
  }
}
set spares [spare_count $block]
set floating_before {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend floating_before [$net getName]
  }
}
puts "cones: [llength $plan] plan lines, [dict size $dead_before] cells drive nothing ($spare_dead of them spares) and [llength $floating_before] nets connect nothing before the edit"
puts "cones: $spares spare cells in the database"

# Resolve a reference of the plan to a net of the database
# An input port is taken after its input buffer, and each constant gets a tie cell of its own next to its load.
set tie_count 0
proc plan_net {reference} {
  global block db prefix tie_count
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [find_object Inst $name]
      if {$inst eq "NULL"} {
        error "cones: no cell $name in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "cones: $name/$pin is missing or unconnected"
      }
      return [$iterm getNet]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "cones: no net $name in the database"
      }
      return $net
    }
    port {
      set bterm [find_object BTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "cones: no port $name"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    tie {
      set master [$db findMaster [expr {$name ? [lindex $::tie_high 0] : [lindex $::tie_low 0]}]]
      set inst [odb::dbInst_create $block $master ${prefix}_tie_$tie_count]
      set net [odb::dbNet_create $block ${prefix}_tie_net_$tie_count]
      incr tie_count
      [$inst findITerm [expr {$name ? [lindex $::tie_high 1] : [lindex $::tie_low 1]}]] connect $net
      return $net
    }
  }
  error "cones: cannot read the reference $reference"
}

# Create the copied cells
set created 0
foreach line $plan {
  if {[lindex $line 0] eq "cell"} {
    lassign $line _ name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
      error "cones: cannot create $name of $master_name"
    }
    odb::dbInst_create $block $master $name
    incr created
  }
}

# Connect them, outputs first, so that each new net has its driver before its loads
foreach pass {output input} {
  foreach line $plan {
    if {[lindex $line 0] ne "connect"} {
      continue
    }
    lassign $line _ name pin
    set iterm [[$block findInst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "cones: $name has no pin $pin"
    }
    if {[$iterm isOutputSignal] == ($pass eq "output")} {
      $iterm connect [plan_net [lrange $line 3 end]]
    }
  }
}
puts "cones: $created cells copied, $tie_count tie cells added"

# Move each endpoint onto its new cone
# A pin whose planned source is the one it already has keeps its net.
set moved 0
set kept 0
set touched {}
foreach line $plan {
  if {[lindex $line 0] ne "endpoint"} {
    continue
  }
  lassign $line _ kind name pin
  set reference [lrange $line 4 end]
  if {$kind eq "pin"} {
    set inst [find_object Inst $name]
    if {$inst eq "NULL"} {
      error "cones: no register $name"
    }
    set iterm [$inst findITerm $pin]
  } else {
    set bterm [find_object BTerm $name]
    if {$bterm eq "NULL"} {
      error "cones: no port $name"
    }
    set driver NULL
    foreach candidate [[$bterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength [[$bterm getNet] getITerms]] != 1} {
      error "cones: output $name is not driven by its own output buffer"
    }
    set iterm [[$driver getInst] findITerm A]
  }
  set old_net [$iterm getNet]
  if {[lindex $reference 0] ne "new" && $old_net ne "NULL" && [net_source $old_net] eq $reference} {
    incr kept
    continue
  }
  set net [plan_net $reference]
  lappend touched [$old_net getName]
  $iterm disconnect
  $iterm connect $net
  incr moved
  puts "cones: [[$iterm getInst] getName] [[$iterm getMTerm] getName] moved from [$old_net getName] to [$net getName]"
}
puts "cones: $moved endpoints moved onto the copies, $kept already on their source"

# Sweep the gates that the edit left driving nothing, and their nets
# A spare that the edit leaves dead is kept. Any other dont_touch cell stops the run, because the database refuses to delete
# it (ODB-0362) and the plan must then be checked.
set swept 0
set swept_names {}
set spares_left_dead {}
while {1} {
  set sweep {}
  set held {}
  foreach inst [dead_cells $block] {
    set name [$inst getName]
    if {[dict exists $dead_before $name] || $name in $spares_left_dead} {
      continue
    }
    if {[string match spare_* $name]} {
      puts "cones: keeping the spare $name, which the edit left driving nothing"
      lappend spares_left_dead $name
    } elseif {[string match ${prefix}_* $name]} {
      error "cones: the copied cell $name drives nothing"
    } elseif {[$inst isDoNotTouch]} {
      puts "cones: $name [[$inst getMaster] getName] is dont_touch and drives nothing after the edit"
      lappend held $name
    } else {
      lappend sweep $inst
    }
  }
  if {[llength $held]} {
    error "cones: the edit left [llength $held] dont_touch cells that are not spares driving nothing"
  }
  if {[llength $sweep] == 0} {
    break
  }
  foreach inst $sweep {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
    puts "cones: sweeping [$inst getName] [[$inst getMaster] getName]"
    lappend swept_names [$inst getName]
    odb::dbInst_destroy $inst
    incr swept
  }
}
set nets_removed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getName] ni $floating_before} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
puts "cones: [spare_count $block] of $spares spare cells kept, [llength $spares_left_dead] of them left driving nothing by the edit"
puts "cones: $swept cells swept, $nets_removed nets removed"

# List the swept cells for the frozen check's exceptions, and the nets that the router must lay again
set handle [open $out/swept.txt w]
puts -nonewline $handle [join [concat [lsort $swept_names] {""}] \n]
close $handle
set handle [open $out/touched.txt w]
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $handle $name
  }
}
foreach net [$block getNets] {
  if {[string match ${prefix}_* [$net getName]]} {
    puts $handle [$net getName]
  }
}
close $handle
write_db $out/cones.odb
puts "cones: written $out/cones.odb"
