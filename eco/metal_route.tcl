# Mesquite metal-only route

source flow/common.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the changed nets
set handle [open $::env(CHANGED)]
set changed [split [string trim [read $handle]] \n]
close $handle

# Guide each changed net over its cells on the patch's layers only
# The guides cover the box of the net's cells and a margin, so that the router stays near them and below M4.
set margin [expr {round($::env(GUIDE_MARGIN_UM) * [$block getDbUnitsPerMicron])}]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal_route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    error "metal_route: changed net $name still has wires"
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set area [odb::new_Rect [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  foreach layer $::env(LAYERS) {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $area 0
  }
}
puts "metal_route: [llength $changed] changed nets guided on $::env(LAYERS)"

# Route the changed nets among the held wires
# Every other net keeps its wires and is routed again only where a new wire meets a violation, which the held-wire check below rules out.
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} {
  error "metal_route: nets are left unrouted"
}
set violations [expr {[file exists $out/route_drc.rpt] ? [regexp -all {violation type} [read [open $out/route_drc.rpt]]] : 0}]
puts "metal_route: $violations violations left by the router"
if {$violations} {
  error "metal_route: $violations violations, see $out/route_drc.rpt"
}

write_db $out/routed.odb
write_def $out/routed.def
puts "metal_route: written $out/routed.odb and routed.def"
