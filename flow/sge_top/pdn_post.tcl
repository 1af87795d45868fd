source $::env(SGE_ROOT)/flow/common/supply_pins.tcl

# RAIL VIAS IN THE FUNNEL
# All traffic between the west block and the spine band passes below
# u_slice0's south edge, between the tag tables and the slice. There the
# V2 to V4 stacks that join the M2 rails to each M5 strap pair land on M3
# and M4 at every rail, every 0.27 um, and run 25's detailed routing left
# its last violations on those two columns. The stacks are taken out
# there, and the rails are fed from the strap pairs on either side, about
# 5.4 um away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set table_east [expr {max($table_east, [[$inst getBBox] xMax])}]
  }
}
set slice0 [$block findInst u_slice0]
lassign [$slice0 getLocation] slice_x slice_y
set x0 [expr {$table_east + 2 * $dbu}]
set x1 [expr {$slice_x + 4 * $dbu}]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M2 M3 M4}} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x > $x0 && $x < $x1 && [$box yMax] < $slice_y} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
utl::info FLW 952 [format "rail vias: %d removed between x %.1f and %.1f um, below %.1f um" $removed \
  [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$slice_y / double($dbu)}]]
