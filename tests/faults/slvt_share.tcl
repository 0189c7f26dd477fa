# SLVT share fault

read_db $::env(INPUT)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set block [ord::get_db_block]

# List the cells that the metrics count and that have an SLVT twin
set cells 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match -nocase {FILLER*} $name] || [string match -nocase {DECAP*} $name]} {
    continue
  }
  incr cells
  if {[regsub {_R$} $name {_SL} twin] && [set twin_master [$db findMaster $twin]] ne "NULL"} {
    lappend candidates [list $inst $twin_master]
  }
}

# Swap cells to SLVT until they are 40% of all cells
set wanted [expr {int(ceil(0.40 * $cells))}]
if {[llength $candidates] < $wanted} {
  puts "slvt fault: only [llength $candidates] of $wanted cells have an SLVT twin"
  exit 1
}
foreach pair [lrange $candidates 0 [expr {$wanted - 1}]] {
  lassign $pair inst twin_master
  if {![$inst swapMaster $twin_master]} {
    puts "slvt fault: cannot swap [$inst getName] to [$twin_master getName]"
    exit 1
  }
}
puts "slvt fault: $wanted of $cells cells swapped to SLVT"

# Write the damaged copy
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
