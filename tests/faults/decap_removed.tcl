# Decap fault

read_db $::env(INPUT)
set block [ord::get_db_block]

# Remove the first 100 decap cells, leaving their sites empty
set removed 0
foreach inst [$block getInsts] {
  if {$removed < 100 && [string match {DECAP*} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  puts "decap fault: no decap cell found"
  exit 1
}
puts "decap fault: $removed decap cells removed"

# Write the damaged copy
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
