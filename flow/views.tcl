# Mesquite hand-off views

source flow/common.tcl
set out $::env(STAGE_DIR)
set view $::env(VIEW)
read_db $::env(INPUT)
set block [ord::get_db_block]
set design [$block getName]
puts "views: $view session on $::env(INPUT)"

# Write the abstract, the pin table and the chain table
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "views: written $out/$design.lef"

  # Find each signal port's pin and the die edge that it lies on
  set die [$block getDieArea]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      error "views: port $name has [llength $boxes] pin shapes, not one"
    }
    set box [lindex $boxes 0]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
    } else {
      error "views: port $name lies inside the die"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
    lappend rows [list $name $edge [[$box getTechLayer] getName] $x $y]
  }

  # List north and south pins west to east, east and west pins north to south
  set ordered {}
  foreach edge {north east south west} {
    set pins [lsearch -all -inline -index 1 $rows $edge]
    if {$edge in {north south}} {
      lappend ordered {*}[lsort -real -increasing -index 3 $pins]
    } else {
      lappend ordered {*}[lsort -real -decreasing -index 4 $pins]
    }
  }
  set handle [open $out/${design}_pins.txt w]
  puts $handle [format "%-20s %-6s %-6s %10s %10s" port edge layer x_um y_um]
  foreach row $ordered {
    puts $handle [format "%-20s %-6s %-6s %10.3f %10.3f" {*}$row]
  }
  close $handle
  puts "views: written $out/${design}_pins.txt with [llength $ordered] ports"

  # Trace every chain of the stitch record through the final database
  source flow/check_chains.tcl
  if {[check_chains $::env(CHAINS)]} {
    error "views: the chains in $::env(INPUT) do not match $::env(CHAINS)"
  }

  # Find the clock port behind a clock pin, through the tree buffers and clock gates
  proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
    return ""
  }

  # Read the chains and their cells in shift order
  set handle [open $::env(CHAINS)]
  set chains {}
  set cells {}
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line " "]
    if {[lindex $fields 0] eq "chain"} {
      lassign $fields - chain - flops - lockups - scan_in - scan_out - inverted
      lappend chains [list $chain $scan_in $scan_out $flops $lockups $inverted]
    } else {
      lappend cells [list $chain {*}$fields]
    }
  }
  close $handle

  # Write the chain table, taking each cell's master and clock from the database
  set handle [open $out/${design}_scan_chains.txt w]
  puts $handle [format "# %-5s %-13s %-13s %5s %7s %8s" chain scan_in scan_out flops lockups inverted]
  foreach row $chains {
    puts $handle [format "# %-5s %-13s %-13s %5d %7d %8d" {*}$row]
  }
  puts $handle [format "%-5s %8s %-6s %-5s %6s %-20s %s" chain position kind clock parity master instance]
  set latches 0
  foreach cell $cells {
    lassign $cell chain position kind name clock parity
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    set found [clock_port [$inst findITerm CLK]]
    if {$found ne $clock} {
      error "views: $name is clocked by '$found' in the database and by $clock in $::env(CHAINS)"
    }
    if {$kind eq "lockup"} {
      incr latches
    }
    puts $handle [format "%-5s %8s %-6s %-5s %6s %-20s %s" $chain $position $kind $clock $parity [[$inst getMaster] getName] $name]
  }
  close $handle
  puts "views: written $out/${design}_scan_chains.txt with [llength $chains] chains, [expr {[llength $cells] - $latches}] flops and $latches lockup latches"
  exit
}

# Read the corner's Liberty
set corner $::env(CORNER)
source $platform_dir/liberty_suppressions.tcl
foreach file [liberty_files $corner] {
  read_liberty $file
}
puts "views: read the $corner Liberty"

# Extract the wires at the corner, or read them back for the constraints
# The session reads the written SPEF, because extract_parasitics alone leaves the timer without wire parasitics.
set spef $out/${design}_$corner.spef
if {$view eq "model"} {
  define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  puts "views: written $spef"
}
read_spef $spef
report_parasitic_annotation
puts "views: read $spef"

# Write the constraints of a mode as the timer holds them on the final layout
set ::clock_tree_built 1
if {$view eq "sdc"} {
  set mode $::env(MODE)
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $out/${design}_$mode.sdc
  puts "views: written $out/${design}_$mode.sdc"
  exit
}

# Read the functional constraints without the input drivers
# write_timing_model counts a port's driving cell into every arc from it, and the top adds its own driver again.
set ::without_driving_cell 1
read_sdc constraints/func.sdc
set constraints $::env(LOG_DIR)/model_$corner.sdc
write_sdc -no_timestamp $constraints
set handle [open $constraints]
set text [read $handle]
close $handle
if {[string match "*set_driving_cell*" $text]} {
  error "views: the constraints for the $corner model still set a driving cell, see $constraints"
}

# Write the timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
puts "views: written $out/${design}_$corner.lib"
