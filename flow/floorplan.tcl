# Mesquite floorplan

source flow/common.tcl
source constraints/pin_order.tcl
set out $::env(STAGE_DIR)

# Read the netlist
foreach file [lef_files] {
  read_lef $file
}
foreach file [liberty_files SS] {
  read_liberty $file
}
read_verilog $::env(INPUT)
link_design mesquite
set block [ord::get_db_block]
set db [ord::get_db]

# Convert between microns and database units
proc dbu {microns} {
  return [expr {round($microns * 1000)}]
}
proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

# Snap a length up to a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Sum the areas of cells, scan twins and macros
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  foreach {flop twin} $scan_cell_map {
    if {[regexp "^${flop}_(ASAP7_75t_.)\$" [$master getName] -> suffix]} {
      set twin_master [$db findMaster ${twin}_$suffix]
      set twin_area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
  }
}
puts [format "floorplan: cells %.1f um2, scan twins add %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]

# Take the die of release 2.1, whose pins and bump feed points the chip floorplan relies on
# The core is no longer sized from the synthesized area, because clock gating removed enough hold multiplexers to shrink it below the outline.
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set placed_estimate [expr {(($cell_area + $scan_growth) * $place_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "floorplan: expected utilization after placement %.1f%%, target %.1f%%" [expr {100 * $placed_estimate}] [expr {100 * $target_utilization}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find macros by master, ordered by the last index in their names, or by name where they have none
proc find_macros {master_name count {indexed 1}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {!$indexed} {
      lappend found [list [$inst getName] $inst]
    } elseif {[regexp {(\d+)\D*$} [$inst getName] -> index]} {
      lappend found [list $index $inst]
    } else {
      error "floorplan: no index in macro name [$inst getName]"
    }
  }
  set found [lsort -dictionary -index 0 $found]
  set keys [lmap pair $found {lindex $pair 0}]
  if {[llength $found] != $count || [llength [lsort -unique $keys]] != $count} {
    error "floorplan: expected $count $master_name macros with distinct names, found [llength $found]"
  }
  return [lmap pair $found {lindex $pair 1}]
}

# Place a macro by its lower-left corner and lock it
proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-48s %-3s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# Place the window RAMs as two rows of facing pairs in the north-west
# Each pair faces its pins into a 10 um channel. Rows sit on the 2.16 um grid that rows and M4 tracks share, so every macro pin lands on a track.
set window_width [microns [[$db findMaster $window_macro] getWidth]]
set window_height [microns [[$db findMaster $window_macro] getHeight]]
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set pair_width [expr {2 * $window_width + $pair_channel}]
set window_west [expr {$core_left + [snap_up $west_band 0.054]}]
set pair_pitch [snap_up [expr {$pair_width + $macro_gap}] 0.054]
set second_pair_offset [snap_up [expr {$window_width + $pair_channel}] 0.054]
set top_row_y [expr {$core_top - $window_height}]
set second_row_y [expr {floor(($top_row_y - $macro_gap - $window_height) / 0.048 + 1e-6) * 0.048}]
set window_east [expr {$window_west + $pair_pitch + $pair_width}]
if {$window_east + $macro_gap > $core_right} {
  error "floorplan: core width $core_width leaves no room east of the window RAMs"
}
set window_rams [find_macros $window_macro 8]
foreach inst $window_rams position {0 1 2 3 4 5 6 7} {
  set row_y [expr {$position < 4 ? $top_row_y : $second_row_y}]
  set pair [expr {($position % 4) / 2}]
  set x [expr {$window_west + $pair * $pair_pitch}]
  if {$position % 2 == 0} {
    place_macro_at $inst $x $row_y MY
  } else {
    place_macro_at $inst [expr {$x + $second_pair_offset}] $row_y R0
  }
}

# Stack the log RAMs flush with the east and south edges, pins facing west
# Leave a gap between them, because a pin 48 nm from the shared edge had no legal M4 access when they abutted.
set log_width [microns [[$db findMaster $log_macro] getWidth]]
set log_height [microns [[$db findMaster $log_macro] getHeight]]
set log_x [expr {$core_right - $log_width}]
foreach inst [find_macros $log_macro 2 0] level {0 1} {
  place_macro_at $inst $log_x [expr {$core_bottom + $level * ($log_height + $log_gap)}] R0
}

# Cut rows under the macros, keeping a narrow halo so hold buffers fit beside the pins
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Block the gaps between pairs and between rows softly
# The pair channels stay open, because the lane input registers belong there.
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
  puts [format "floorplan: soft blockage %.3f %.3f %.3f %.3f" $x1 $y1 $x2 $y2]
}
set first_pair_east [expr {$window_west + $pair_width}]
set second_pair_west [expr {$window_west + $pair_pitch}]
foreach row_y [list $top_row_y $second_row_y] {
  soft_blockage $first_pair_east $row_y $second_pair_west [expr {$row_y + $window_height}]
}
soft_blockage $window_west [expr {$second_row_y + $window_height}] $window_east $top_row_y

# Place pins evenly along a stretch of an edge, on the layer's tracks
proc place_pin_run {pins edge layer from to} {
  set count [llength $pins]
  set step [expr {($to - $from) / max($count, 1)}]
  set previous ""
  foreach pin $pins index [lsearch -all $pins *] {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    if {$previous ne "" && abs($along - $previous) < 0.047} {
      error "floorplan: pins $pin and its neighbour share a track on the $edge edge"
    }
    set previous $along
    if {$edge eq "west"} {
      place_pin -pin_name $pin -layer $layer -location [list 0 $along] -pin_size {0.192 0.024} -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer -location [list $along 0] -pin_size {0.024 0.192} -force_to_die_boundary
    }
  }
}

# Place west pins level with their window RAM rows, north to south
set first_half [lrange $west_pins 0 128]
set second_half [lrange $west_pins 129 256]
set outputs [lrange $west_pins 257 end]
place_pin_run $first_half west $pin_layer_west $core_top $top_row_y
place_pin_run $second_half west $pin_layer_west [expr {$second_row_y + $window_height}] $second_row_y
place_pin_run $outputs west $pin_layer_west [expr {$second_row_y - $macro_gap}] [expr {$core_bottom + $macro_gap}]

# Place south pins west to east, clear of the log RAMs
place_pin_run $south_pins south $pin_layer_south [expr {$core_left + $west_band}] [expr {$log_x - $macro_gap}]

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

write_db $out/floorplan.odb
puts "floorplan: written $out/floorplan.odb"
