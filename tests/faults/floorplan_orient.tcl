# Floorplan fault

source flow/settings.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]

# Turn window RAM 0 to R0, so that it no longer faces its pair across the channel
set turned 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $window_macro && [regexp {(\d+)\D*$} [$inst getName] -> index] && $index == 0} {
    puts "floorplan fault: [$inst getName] turned from [$inst getOrient] to R0"
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus $status
    incr turned
  }
}
if {$turned != 1} {
  puts "floorplan fault: $turned window RAMs at position 0, expected one"
  exit 1
}

# Write the damaged copy
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
