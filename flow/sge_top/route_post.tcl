# PORTS ON SLICE PINS
# The pass-through ports lie exactly on the slice pins below them, so the
# router leaves these nets without wire, and the route step's check would
# count them as unrouted. Each gets a wire the size of the shared pin.
set block [ord::get_db_block]
set port_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    continue
  }
  set bpin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set iterm [lindex [$net getITerms] 0]
  set ibox [$iterm getBBox]
  if {[$box xMin] != [$ibox xMin] || [$box yMin] != [$ibox yMin] ||
      [$box xMax] != [$ibox xMax] || [$box yMax] != [$ibox yMax]} {
    continue
  }

  set half [expr {[$layer getWidth] / 2}]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  if {[$layer getDirection] eq "VERTICAL"} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    $encoder addPoint $x [expr {[$box yMin] + $half}]
    $encoder addPoint $x [expr {[$box yMax] - $half}]
  } else {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $encoder addPoint [expr {[$box xMin] + $half}] $y
    $encoder addPoint [expr {[$box xMax] - $half}] $y
  }
  $encoder end
  incr port_wires
}
puts "Port wires over slice pins: $port_wires"

# Keep the routed database for diagnosis when the check below will fail.
if {![design_is_routed -verbose]} {
  write_db $::env(RESULTS_DIR)/5_2_route_unrouted.odb
}
