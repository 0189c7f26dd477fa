# Hold-buffer area fault

read_db $::env(INPUT)
set block [ord::get_db_block]

# Swap every hold buffer to BUFx12f
# The BUFx2 that the repair uses has under a third of its area, so the hold buffers take over 8% of the cell area.
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    if {![$inst swapMaster $master]} {
      puts "hold fault: cannot swap [$inst getName] to [$master getName]"
      exit 1
    }
    incr swapped
  }
}
if {$swapped == 0} {
  puts "hold fault: no hold buffer found"
  exit 1
}
puts "hold fault: $swapped hold buffers swapped to [$master getName]"

# Write the damaged copy
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
