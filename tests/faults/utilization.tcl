# Utilization fault

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add unplaced buffers worth 8% of the core area
# The outline stays as it was, as after a repair that inserted far more cells than the floorplan allowed for.
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set buffer_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
set count [expr {int(ceil(0.08 * $core_area / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master fault_buffer_$index
}
puts "utilization fault: $count unplaced [$master getName] added, [format %.1f [expr {$count * $buffer_area}]] um2"

# Write the damaged copy
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
