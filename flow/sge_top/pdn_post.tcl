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

# STRAPS OVER THE PASS-THROUGH PINS
# The pt_in ports stand above the slice pins, 0.384 um apart, and a strap
# pair of M5 fills the 0.36 um between two of them, so in the buffer strip
# the core grid's M5 straps would short to ports and block the nets' own
# tracks. Over each slice's pin band they are taken out of the strip with
# their via stacks and pads. The rails there are fed from the straps on
# either side of the band and from the M6 pair that crosses the strip.
set margin [expr {round(0.5 * $dbu)}]
set removed 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "sge_slice"} {
    continue
  }
  set slice_top [[$slice getBBox] yMax]
  lassign [$slice getLocation] origin_x origin_y
  set band_x0 [[$slice getBBox] xMax]
  set band_x1 [[$slice getBBox] xMin]
  foreach mterm [[$slice getMaster] getMTerms] {
    if {[string match {pt_in\[*} [$mterm getName]]} {
      set box [$mterm getBBox]
      set band_x0 [expr {min($band_x0, $origin_x + [$box xMin] - $margin)}]
      set band_x1 [expr {max($band_x1, $origin_x + [$box xMax] + $margin)}]
    }
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box yMin] < $slice_top || [$box xMax] <= $band_x0 || [$box xMin] >= $band_x1} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getBlockVia]
          set layer [expr {$via eq "NULL" ? "" : [[$via getBottomLayer] getName]}]
          set drop [expr {$layer in {M2 M3 M4 M5}}]
        } else {
          set drop [expr {[[$box getTechLayer] getName] in {M3 M4 M5}}]
        }
        if {$drop} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  utl::info FLW 953 [format "%s: strip straps and vias over x %.1f to %.1f um removed" \
    [$slice getName] [expr {$band_x0 / double($dbu)}] [expr {$band_x1 / double($dbu)}]]
}
utl::info FLW 954 "strip: $removed supply shapes removed over the pass-through pins"
