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
# their via stacks and pads, and single straps between the pins replace
# them (below).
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

# STRAPS BETWEEN THE PASS-THROUGH PINS
# Without M5 over a pin band, the strip's rails were fed from stacks up to
# 25 um away, and a buffer in the middle of the band lost 9 mV on them. A
# single 0.12 um strap fits in the gap between two pins with 0.12 um to
# each pin's track, so one goes into every fourteenth gap (5.4 um), the
# nets alternating. Each strap takes a copy of the shapes that pdngen made
# for a strip strap of its net outside the bands (the strap, the V2 to V4
# stacks and their M3 and M4 pads on every rail, the V5 to the M6 pair).
set gap_step 14
set m5 [[ord::get_db_tech] findLayer M5]
set strip_y 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] eq "sge_slice"} {
    set strip_y [expr {max($strip_y, [[$slice getBBox] yMax])}]
  }
}

# Templates
set templates [dict create]
foreach net_name {VDD VSS} {
  set strap_x ""
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box yMin] >= $strip_y && [$box getDX] == round(0.12 * $dbu)} {
        set strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
        break
      }
    }
    if {$strap_x ne ""} break
  }
  if {$strap_x eq ""} {
    utl::error FLW 957 "strip: no M5 strap of $net_name in the strip to copy"
  }
  set shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {([$box xMin] + [$box xMax]) / 2 != $strap_x || [$box yMin] < $strip_y} {
        continue
      }
      if {[$box isVia]} {
        lappend shapes [list via [$box getBlockVia] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[[$box getTechLayer] getName] in {M3 M4 M5}} {
        lappend shapes [list box [$box getTechLayer] [$box getDX] [$box yMin] [$box yMax]]
      }
    }
  }
  dict set templates $net_name $shapes
}

# Copies
set added 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "sge_slice"} {
    continue
  }
  lassign [$slice getLocation] origin_x origin_y
  set pins {}
  foreach mterm [[$slice getMaster] getMTerms] {
    if {[string match {pt_in\[*} [$mterm getName]]} {
      set box [$mterm getBBox]
      lappend pins [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set pins [lsort -integer $pins]
  set count 0
  for {set gap [expr {$gap_step / 2}]} {$gap < [llength $pins] - 1} {incr gap $gap_step} {
    set x [expr {([lindex $pins $gap] + [lindex $pins $gap+1]) / 2}]
    set net_name [expr {$count % 2 ? "VSS" : "VDD"}]
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    foreach shape [dict get $templates $net_name] {
      if {[lindex $shape 0] eq "via"} {
        odb::dbSBox_create $swire [lindex $shape 1] $x [lindex $shape 2] STRIPE
      } else {
        lassign $shape kind layer width y0 y1
        odb::dbSBox_create $swire $layer [expr {$x - $width / 2}] $y0 [expr {$x + $width / 2}] $y1 STRIPE
      }
    }
    incr count
  }
  incr added $count
}
utl::info FLW 955 "strip: $added M5 straps between the pass-through pins"
