# PASS-THROUGH PORTS
# The slices are flush with the north edge, so each pt_in port has the same
# box as the slice pin below it. The router gives such a net no wire, and
# both extraction (ODB-0420, tilepin inside iterm) and sign-off's parasitics
# check then fail on it. The die is raised by two rows above the slices,
# each such port moves up to the new edge, and an M5 wire joins it to its
# pin. Nothing else lies on the north edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set edge [$die yMax]
set raise [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set raised_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set pin [[lindex [$net getITerms] 0] getBBox]
  if {[$box yMax] != $edge || [$box xMin] != [$pin xMin] || [$box yMin] != [$pin yMin] ||
      [$box xMax] != [$pin xMax] || [$box yMax] != [$pin yMax]} {
    continue
  }
  set layer [$box getTechLayer]
  set left [$box xMin]
  set right [$box xMax]
  set depth [expr {[$box yMax] - [$box yMin]}]
  set top [expr {$edge + $raise}]

  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $left [expr {$top - $depth}] $right $top
  $bpin setPlacementStatus $status

  set half [expr {($right - $left) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {$left + $half}] [expr {[$pin yMin] + $half}]
  $encoder addPoint [expr {$left + $half}] [expr {$top - $half}]
  $encoder end
  incr raised_ports
}
if {$raised_ports > 0} {
  $die set_yhi [expr {$edge + $raise}]
  $block setDieArea $die
}
puts "Ports raised to the new north edge: $raised_ports"
