# Mesquite spare-cell patch

source flow/common.tcl
set out $::env(STAGE_DIR)
set prefix $::env(PREFIX)
source $::env(PATCH)
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Look up a database object by its name, which the database may keep with escaped brackets
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "spare_patch: no $kind named $name"
}

proc find_pin {reference} {
  set split [string last / $reference]
  set inst [find_object Inst [string range $reference 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "spare_patch: no pin $reference"
  }
  return $iterm
}

proc pin_place {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# List the free spare gates of each cluster, and the cluster centres
set free [dict create]
set sums [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+?)(?:_[0-9]+)?$} [$inst getName] -> cluster role]} {
    continue
  }
  set cluster [scan $cluster %d]
  lassign [$inst getLocation] x y
  dict lappend sums $cluster [list $x $y]
  if {[string match {flop*} $role] || $role eq "tielo"} {
    continue
  }
  dict lappend free $cluster,$role $inst
}
set centres [dict create]
dict for {cluster places} $sums {
  set sx 0
  set sy 0
  foreach place $places {
    incr sx [lindex $place 0]
    incr sy [lindex $place 1]
  }
  dict set centres $cluster [list [expr {$sx / [llength $places]}] [expr {$sy / [llength $places]}]]
}
puts "spare_patch: [dict size $centres] clusters"

# Group the gates that feed one another, so that each group takes one cluster
set group [dict create]
foreach gate $patch_gates {
  lassign $gate name role inputs targets
  dict set group $name $name
}
proc group_of {name} {
  global group
  while {[dict get $group $name] ne $name} {
    set name [dict get $group $name]
  }
  return $name
}
foreach gate $patch_gates {
  lassign $gate name role inputs targets
  foreach {pin source} $inputs {
    if {[string match gate:* $source]} {
      dict set group [group_of [string range $source 5 end]] [group_of $name]
    }
  }
}

# Place each group at the nearest cluster that has the roles it needs
# A group's place is the centroid of the pins its outputs take over, or of its input drivers when it takes over none.
set chosen [dict create]
set members [dict create]
foreach gate $patch_gates {
  dict lappend members [group_of [lindex $gate 0]] $gate
}
dict for {root gates} $members {
  set points {}
  set needs [dict create]
  foreach gate $gates {
    lassign $gate name role inputs targets
    dict incr needs $role
    foreach target $targets {
      lappend points [pin_place [find_pin $target]]
    }
  }
  if {$points eq ""} {
    foreach gate $gates {
      foreach {pin source} [lindex $gate 2] {
        if {[string match gate:* $source]} {
          continue
        }
        foreach iterm [[find_object Net $source] getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend points [pin_place $iterm]
          }
        }
      }
    }
  }
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  set gx [expr {$sx / [llength $points]}]
  set gy [expr {$sy / [llength $points]}]
  set best ""
  dict for {cluster centre} $centres {
    set fits 1
    dict for {role count} $needs {
      if {![dict exists $free $cluster,$role] || [llength [dict get $free $cluster,$role]] < $count} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    set distance [expr {hypot([lindex $centre 0] - $gx, [lindex $centre 1] - $gy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spare_patch: no cluster has the roles [dict keys $needs] free"
  }
  foreach gate $gates {
    lassign $gate name role inputs targets
    set spares [dict get $free $best,$role]
    dict set chosen $name [lindex $spares 0]
    dict set free $best,$role [lrange $spares 1 end]
  }
  puts [format "spare_patch: %s group of %d gates to cluster %d, %.1f um from its pins" \
    $root [llength $gates] $best [expr {$best_distance / double($dbu)}]]
}

# Record the pins of every net before the change
proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
proc note_net {net} {
  global before
  if {$net ne "NULL" && ![dict exists $before [$net getName]]} {
    dict set before [$net getName] [pin_list $net]
  }
}

# Free the used spares and their ties, and only those
set used_ties [dict create]
dict for {name inst} $chosen {
  regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
  $inst setDoNotTouch 0
  dict set used_ties [scan $cluster %d] 1
}
foreach pin $patch_ties {
  lassign [pin_place [find_pin $pin]] x y
  set best ""
  dict for {cluster centre} $centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  dict set tie_of $pin $best
  dict set used_ties $best 1
  puts [format "spare_patch: %s takes the tie of cluster %d, %.1f um away" $pin $best [expr {$best_distance / double($dbu)}]]
}
foreach cluster [dict keys $used_ties] {
  set tie_net [find_object Net [format "spare_%02d_tie" $cluster]]
  $tie_net setDoNotTouch 0
  [find_object Inst [format "spare_%02d_tielo" $cluster]] setDoNotTouch 0
  note_net $tie_net
}

# Create the output nets, then connect the inputs and move the pins that the outputs take over
set uses {}
dict for {name inst} $chosen {
  set net [odb::dbNet_create $block ${prefix}_$name]
  $net setSigType SIGNAL
  dict set output_net $name $net
}
foreach gate $patch_gates {
  lassign $gate name role inputs targets
  set inst [dict get $chosen $name]
  set output [dict get $output_net $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  set sources {}
  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "spare_patch: [$inst getName] has no pin $pin"
    }
    note_net [$iterm getNet]
    $iterm disconnect
    if {[string match gate:* $source]} {
      set net [dict get $output_net [string range $source 5 end]]
    } else {
      set net [find_object Net $source]
    }
    note_net $net
    $iterm connect $net
    lappend sources $pin=[$net getName]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_tie [[$iterm getNet] getName]]} {
      error "spare_patch: [$inst getName]/[[$iterm getMTerm] getName] is left on its tie"
    }
  }
  foreach target $targets {
    set iterm [find_pin $target]
    note_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $output
  }
  regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
  lappend uses [list [$inst getName] [scan $cluster %d] $name [join $sources ,] [$output getName] [join $targets ,]]
}
foreach pin $patch_ties {
  set iterm [find_pin $pin]
  note_net [$iterm getNet]
  $iterm disconnect
  set tie_net [find_object Net [format "spare_%02d_tie" [dict get $tie_of $pin]]]
  $iterm connect $tie_net
  lappend uses [list [format "spare_%02d_tielo" [dict get $tie_of $pin]] [dict get $tie_of $pin] tie_low - [$tie_net getName] $pin]
}

foreach {pin name} $patch_moves {
  set iterm [find_pin $pin]
  set net [find_object Net $name]
  note_net [$iterm getNet]
  note_net $net
  $iterm disconnect
  $iterm connect $net
  lappend uses [list - - move - [$net getName] $pin]
}

# List the nets whose pins changed, and take up their wires so that they are routed again
set changed {}
dict for {name net} $output_net {
  lappend changed [$net getName]
}
dict for {name pins} $before {
  if {[pin_list [find_object Net $name]] ne $pins} {
    lappend changed $name
  }
}
set changed [lsort -unique $changed]
foreach name $changed {
  set net [find_object Net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "spare_patch: [llength $changed] nets changed, [llength $uses] spare uses"

# Write the spare use table and the changed nets
set handle [open $out/spare_use.txt w]
puts $handle "# $prefix spare use, written by eco/spare_patch.tcl from [file tail $::env(PATCH)]"
puts $handle "# spare cluster function inputs output drives"
foreach use $uses {
  puts $handle [join $use " "]
}
close $handle
set handle [open $out/changed_nets.txt w]
puts $handle [join $changed \n]
close $handle

write_db $out/patched.odb
write_def $out/patched.def
puts "spare_patch: written $out/patched.odb, patched.def, spare_use.txt and changed_nets.txt"
