# Spare tie fault

read_db $::env(INPUT)
set block [ord::get_db_block]

# Free one input of a spare gate from its cluster's tie
set inst [$block findInst spare_00_nand2]
if {$inst eq "NULL"} {
  puts "spare tie fault: no spare_00_nand2"
  exit 1
}
set pin [$inst findITerm A]
set tie_net [$pin getNet]
$inst setDoNotTouch 0
$tie_net setDoNotTouch 0
$pin disconnect

# Hold the gate and the tie net again, so that the open input is the only damage
$inst setDoNotTouch 1
$tie_net setDoNotTouch 1
puts "spare tie fault: spare_00_nand2/A disconnected"

# Write the damaged copy
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
