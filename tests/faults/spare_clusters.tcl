# Spare cluster fault

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove every spare cluster whose tie cell lies between 82 and 122 um up the die
# The two rows of clusters there go, so the cells between them are about 30 um from the nearest cluster.
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_tielo$} [$inst getName]  -> cluster]} {
    set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
    if {$y > 82 && $y < 122} {
      lappend clusters $cluster
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster] && $cluster in $clusters} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  puts "spare cluster fault: no spare cluster between 82 and 122 um"
  exit 1
}
puts "spare cluster fault: $removed spare cells of [llength $clusters] clusters removed"

# Write the damaged copy
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
