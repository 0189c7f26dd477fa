# Scan flop swap

# Replace each plain flop by its scan twin, keeping its name and nets
# The scan input stays open until the chains are stitched, and the scan enable joins the port.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set spares 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match {spare_*} [$inst getName]]} {
    incr spares
    continue
  }
  foreach {flop twin} $scan_cell_map {
    if {![regexp "^${flop}_(ASAP7_75t_.)\$" $master_name -> suffix]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster ${twin}_$suffix] $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
}
puts "place: swapped $swapped flops for scan flops, left $spares spare cells as they are"
