# IR annotation fault

read_db $::env(INPUT)
set block [ord::get_db_block]

# Rename a functional flop as if it were a spare
# Its data input is not on a spare tie, so the IR script must still ask for its activity.
set inst [$block findInst {u_track.u_cordic.cosine\[0\]$_DFFE_PP_}]
if {$inst eq "NULL"} {
  puts "ir fake spare fault: no u_track.u_cordic.cosine\[0\] flop"
  exit 1
}
$inst rename spare_99_flop_0
puts "ir fake spare fault: [$inst getName] was u_track.u_cordic.cosine\[0\]"

# Write the damaged copy
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
