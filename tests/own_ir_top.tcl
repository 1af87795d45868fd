proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc number {text what} {
  if {![string is double -strict $text]} {
    error "not a number in $what: '$text'"
  }
  return $text
}

set net_name [input OWN_IR_NET]
set top_database [need_file [input OWN_IR_DB]]
set top_power [need_file [input OWN_IR_TOP_POWER]]
set slice_database [need_file [input OWN_IR_SLICE_DB]]
set slice_power [input OWN_IR_SLICE_POWER]
set top_macro_mw [string map {none {}} [input OWN_IR_TOP_MACRO_MW]]
set slice_macro_mw [string map {none {}} [input OWN_IR_SLICE_MACRO_MW]]
set slice_mw [number [input OWN_IR_SLICE_MW] OWN_IR_SLICE_MW]
set slice_scale [number [input OWN_IR_SLICE_SCALE] OWN_IR_SLICE_SCALE]
set sources [need_file [input OWN_IR_SOURCES]]
set supply [number [input OWN_IR_SUPPLY] OWN_IR_SUPPLY]
set limit_pct [number [input OWN_IR_LIMIT_PCT] OWN_IR_LIMIT_PCT]
set out [input OWN_IR_OUT]
file mkdir $out

# The table leaves out what the configuration adds to a macro (power.macro_mw),
# so that is added here per cell, as the sign-off run does.
proc read_power {path macro_mw} {
  set file [open $path]
  set header [gets $file]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "unexpected header in $path: $header"
  }
  set watts [dict create]
  set line_number 1
  while {[gets $file line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "$path:$line_number: expected six columns: $line"
    }
    lassign $fields name cell
    set power [number [lindex $fields 5] "$path:$line_number"]
    if {[dict exists $macro_mw $cell]} {
      set power [expr {$power + [number [dict get $macro_mw $cell] $cell] * 1e-3}]
    }
    dict set watts $name $power
  }
  close $file
  return $watts
}

proc add {dictionary key value} {
  upvar $dictionary entries
  if {[dict exists $entries $key]} {
    set value [expr {[dict get $entries $key] + $value}]
  }
  dict set entries $key $value
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc via_bottom {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

# SLICE POWER MAP
# Every instance of the slice with power, as a box in the slice's own
# coordinates. Without the slice's power table the map stays empty and the
# slice's power is shared evenly over its crossings.
set slice_boxes {}
set slice_total 0.0
if {[file exists $slice_power]} {
  set watts [read_power $slice_power $slice_macro_mw]
  set db [odb::dbDatabase_create]
  odb::read_db $db $slice_database
  set block [[$db getChip] getBlock]
  set origin_x [[$block getDieArea] xMin]
  set origin_y [[$block getDieArea] yMin]
  set found [dict create]
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![dict exists $watts $name]} continue
    set power [dict get $watts $name]
    if {$power <= 0} continue
    set box [$inst getBBox]
    lappend slice_boxes [list [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
      [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}] $power]
    set slice_total [expr {$slice_total + $power}]
    dict set found $name 1
  }
  dict for {name power} $watts {
    if {$power > 0 && ![dict exists $found $name]} {
      error "slice instance $name of $slice_power is not in $slice_database"
    }
  }
  if {$slice_total <= 0} {
    error "no power in $slice_power"
  }
  puts [format "SLICE MAP %d instances, %.2f mW in the table, spread as %.2f mW x %g" \
    [llength $slice_boxes] [expr {$slice_total * 1e3}] $slice_mw $slice_scale]
} else {
  puts "SLICE MAP UNIFORM: $slice_power is missing, the slice's power is shared evenly over its crossings"
}

# TOP DATABASE
read_db $top_database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "no net $net_name in $top_database"
}
set ground [expr {[$net getSigType] eq "GROUND"}]

# RESISTANCE
# The platform's RC values per square and per cut, as the sign-off run sets
# them. The kit gives none for M8 and M9, so those take M7's value.
foreach {layer ohms} {
  V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487
  V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401
  V8 6.3 M9 0.401 V9 6.3 Pad 0.401
} {
  [$tech findLayer $layer] setResistance $ohms
}

foreach supply_net [$block getNets] {
  switch [$supply_net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$supply_net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$supply_net getName] -voltage 0 }
  }
}

# TOP POWER
set scene [sta::cmd_scene]
set watts [read_power $top_power $top_macro_mw]
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}
set top_total 0.0
dict for {name power} $watts {
  if {$power <= 0} continue
  if {![dict exists $instances $name]} {
    error "instance $name of $top_power is not in $top_database"
  }
  set inst [dict get $instances $name]
  if {[[$inst getMaster] getName] eq "sge_slice"} {
    error "slice $name has power in $top_power, which would count it twice"
  }
  psm::set_inst_power $inst $scene $power
  set top_total [expr {$top_total + $power}]
}
puts [format "TOP POWER %.2f mW on %d instances" [expr {$top_total * 1e3}] [dict size $watts]]

# SOURCES
# The bump feed points go to the solver as a source file. It takes only the
# net's highest layer, and a square as wide as the strap under each point.
set top_layer ""
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia]} continue
    set layer [$box getTechLayer]
    if {$top_layer eq "" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
      set top_layer $layer
    }
  }
}
set file [open $sources]
set vsrc [open $out/$net_name.vsrc w]
set count 0
set dbu [$block getDbUnitsPerMicron]
while {[gets $file line] >= 0} {
  if {[llength $line] != 4} {
    error "bad line in $sources: $line"
  }
  lassign $line source_net layer_name x y
  if {$source_net ne $net_name} continue
  if {$layer_name ne [$top_layer getName]} {
    error "source on $layer_name at ($x, $y), but the top layer of $net_name is [$top_layer getName]"
  }
  set px [expr {round([number $x $sources] * $dbu)}]
  set py [expr {round([number $y $sources] * $dbu)}]
  set width 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
        set width [expr {min([$box getDX], [$box getDY])}]
        break
      }
    }
    if {$width} break
  }
  if {!$width} {
    error "source ($x, $y) on $layer_name is not on a strap of $net_name"
  }
  puts $vsrc [format "%.4f,%.4f,%.4f,%s" $x $y [expr {double($width) / $dbu}] [expr {$ground ? 0 : $supply}]]
  incr count
}
close $file
close $vsrc
if {$count == 0} {
  error "no sources of $net_name in $sources"
}
puts "SOURCES $count points on [$top_layer getName]"

# SLICE LOADS
# Each slice's own power is set to zero. Its power goes instead to small load
# cells whose one pin is an M6 square on the slice's supply strap under each
# M6-M7 via of the top's grid. These cells exist only in this session.
proc crossing_of {edges value} {
  return [expr {[lsearch -bisect -real $edges $value] + 1}]
}

proc edges_of {centres} {
  set edges {}
  foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
    lappend edges [expr {($a + $b) / 2.0}]
  }
  return $edges
}

proc spans {low high edges} {
  set first [crossing_of $edges $low]
  set last [crossing_of $edges $high]
  if {$high <= $low || $first == $last} {
    return [list $first 1.0]
  }
  set result {}
  for {set index $first} {$index <= $last} {incr index} {
    set left [expr {$index == 0 ? $low : max($low, [lindex $edges $index-1])}]
    set right [expr {$index == [llength $edges] ? $high : min($high, [lindex $edges $index])}]
    if {$right > $left} {
      lappend result $index [expr {double($right - $left) / ($high - $low)}]
    }
  }
  return $result
}

set m6 [$tech findLayer M6]
set masters [dict create]
set slices {}
set expected_total $top_total
set loads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sge_slice"} continue
  set slice_name [$inst getName]
  lappend slices $inst
  psm::set_inst_power $inst $scene 0.0

  set bbox [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "$slice_name is placed $orient, which this check does not map"
  }

  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $net} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $m6} continue
        set x0 [$geometry xMin]
        set y0 [$geometry yMin]
        set x1 [$geometry xMax]
        set y1 [$geometry yMax]
        if {$orient in {MY R180}} { lassign [list [expr {[$bbox getDX] - $x1}] [expr {[$bbox getDX] - $x0}]] x0 x1 }
        if {$orient in {MX R180}} { lassign [list [expr {[$bbox getDY] - $y1}] [expr {[$bbox getDY] - $y0}]] y0 y1 }
        lappend pins [list [expr {$x0 + [$bbox xMin]}] [expr {$y0 + [$bbox yMin]}] \
          [expr {$x1 + [$bbox xMin]}] [expr {$y1 + [$bbox yMin]}]]
      }
    }
  }
  if {$pins eq {}} {
    error "$slice_name has no M6 pin on $net_name"
  }

  # Crossings
  set crossings [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [via_bottom $box] ne "M6"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          dict set crossings "$x $y" [expr {min($x1 - $x0, $y1 - $y0)}]
          break
        }
      }
    }
  }
  if {[dict size $crossings] == 0} {
    error "no M6-M7 via of $net_name lands on the pins of $slice_name"
  }
  set columns [lsort -integer -unique [lmap key [dict keys $crossings] {lindex $key 0}]]
  set rows [lsort -integer -unique [lmap key [dict keys $crossings] {lindex $key 1}]]
  set column_edges [edges_of $columns]
  set row_edges [edges_of $rows]

  # Shares
  # A tile of the grid of crossings with no via of its own gives its share to
  # the nearest crossing that has one.
  set shares [dict create]
  if {$slice_boxes eq {}} {
    foreach key [dict keys $crossings] {
      dict set shares $key [expr {1.0 / [dict size $crossings]}]
    }
  } else {
    set tiles [dict create]
    foreach item $slice_boxes {
      lassign $item x0 y0 x1 y1 power
      if {$orient in {MY R180}} { lassign [list [expr {[$bbox getDX] - $x1}] [expr {[$bbox getDX] - $x0}]] x0 x1 }
      if {$orient in {MX R180}} { lassign [list [expr {[$bbox getDY] - $y1}] [expr {[$bbox getDY] - $y0}]] y0 y1 }
      set x0 [expr {$x0 + [$bbox xMin]}]
      set x1 [expr {$x1 + [$bbox xMin]}]
      set y0 [expr {$y0 + [$bbox yMin]}]
      set y1 [expr {$y1 + [$bbox yMin]}]
      foreach {column x_part} [spans $x0 $x1 $column_edges] {
        foreach {row y_part} [spans $y0 $y1 $row_edges] {
          add tiles "$column $row" [expr {$power * $x_part * $y_part}]
        }
      }
    }
    dict for {tile power} $tiles {
      lassign $tile column row
      set key "[lindex $columns $column] [lindex $rows $row]"
      if {![dict exists $crossings $key]} {
        lassign $key x y
        set best ""
        set best_distance 0
        foreach other [dict keys $crossings] {
          lassign $other ox oy
          set distance [expr {hypot($ox - $x, $oy - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
          }
        }
        set key $best
      }
      add shares $key [expr {$power / $slice_total}]
    }
    unset tiles
  }

  # Loads
  set slice_watts [expr {$slice_mw * 1e-3 * $slice_scale}]
  set placed 0.0
  set largest 0.0
  dict for {key share} $shares {
    lassign $key x y
    set side [dict get $crossings $key]
    set master_name own_ir_load_${net_name}_$side
    if {![dict exists $masters $master_name]} {
      # The timer knows a master only once its library is announced, and the
      # solver asks the timer for every instance's cell, so each load master
      # gets a library of its own.
      set library [odb::dbLib_create [ord::get_db] $master_name $tech]
      set master [odb::dbMaster_create $library $master_name]
      $master setType CORE
      $master setWidth $side
      $master setHeight $side
      set mterm [odb::dbMTerm_create $master $net_name INOUT [$net getSigType]]
      odb::dbBox_create [odb::dbMPin_create $mterm] $m6 0 0 $side $side
      $master setFrozen
      [ord::get_db] triggerPostReadLef $tech $library
      dict set masters $master_name $master
    }
    set load [odb::dbInst_create $block [dict get $masters $master_name] own_ir_load_${slice_name}_${x}_$y]
    $load setLocation [expr {$x - $side / 2}] [expr {$y - $side / 2}]
    $load setPlacementStatus FIRM
    [$load findITerm $net_name] connect $net
    psm::set_inst_power $load $scene [expr {$slice_watts * $share}]
    set placed [expr {$placed + $share}]
    set largest [expr {max($largest, $share)}]
    incr loads
  }
  if {abs($placed - 1.0) > 1e-6} {
    error "the shares of $slice_name add up to $placed"
  }
  set expected_total [expr {$expected_total + $slice_watts}]
  puts [format "SLICE %s %d crossings (%d columns, %d rows), %d loaded, %.2f mW, largest share %.2f %%" \
    $slice_name [dict size $crossings] [llength $columns] [llength $rows] [dict size $shares] \
    [expr {$slice_watts * 1e3}] [expr {$largest * 100}]]
}
if {$slices eq {}} {
  error "no sge_slice instance in $top_database"
}
puts [format "EXPECTED POWER %.4f W" $expected_total]

# ANALYSIS
set_debug_level PSM resistance 1
analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc \
  -voltage_file $out/$net_name.voltage.csv -enable_em -em_outfile $out/$net_name.current.csv
set_debug_level PSM resistance 0

# RESULTS
# The worst terminal over all, and the worst of the top's own cells. A point
# inside a slice's outline counts as over that slice.
proc place_of {x y} {
  foreach inst $::slices {
    set box [$inst getBBox]
    set dbu [$::block getDbUnitsPerMicron]
    if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
      return "over [$inst getName]"
    }
  }
  return "over the top's own cells"
}

set file [open [need_file $out/$net_name.voltage.csv]]
if {[gets $file] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
  error "unexpected header in $out/$net_name.voltage.csv"
}
set worst {}
set worst_own {}
set worst_slice [dict create]
set rows 0
while {[gets $file line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    error "bad line in $out/$net_name.voltage.csv: $line"
  }
  lassign $fields name terminal layer x y voltage
  set drop [expr {$ground ? [number $voltage voltage] : $supply - [number $voltage voltage]}]
  incr rows
  if {$worst eq {} || $drop > [lindex $worst 0]} {
    set worst [list $drop $name $x $y]
  }
  if {[regexp {^own_ir_load_(.*)_[0-9]+_[0-9]+$} $name -> slice_name]} {
    if {![dict exists $worst_slice $slice_name] || $drop > [dict get $worst_slice $slice_name]} {
      dict set worst_slice $slice_name $drop
    }
  }
  if {![string match own_ir_load_* $name] && [dict exists $instances $name]
      && [[[dict get $instances $name] getMaster] getName] ne "sge_slice"} {
    if {$worst_own eq {} || $drop > [lindex $worst_own 0]} {
      set worst_own [list $drop $name $x $y]
    }
  }
}
close $file
if {$worst eq {} || $worst_own eq {}} {
  error "no terminals in $out/$net_name.voltage.csv"
}

# Spread
# The M6-M7 vias over each slice, and how evenly they carry its current.
set file [open [need_file $out/$net_name.current.csv]]
gets $file
set via_currents [dict create]
while {[gets $file line] >= 0} {
  lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
  if {!($layer0 eq "M6" && $layer1 eq "M7")} continue
  set where [place_of $x0 $y0]
  if {[string match "over u_*" $where]} {
    dict lappend via_currents [lindex $where 1] [number $current current]
  }
}
close $file
foreach inst $slices {
  set name [$inst getName]
  if {![dict exists $via_currents $name]} {
    error "no M6-M7 via current over $name in $out/$net_name.current.csv"
  }
  set currents [lsort -real [dict get $via_currents $name]]
  set count [llength $currents]
  set mean [expr {$slice_mw * 1e-3 * $slice_scale / $supply / $count}]
  set carrying [llength [lmap current $currents {if {$current > 0.1 * $mean} {set current} else continue}]]
  puts [format "SPREAD %s %d M6-M7 vias, %d carry over a tenth of the mean, min %.3f median %.3f max %.3f mA" \
    $name $count $carrying [expr {[lindex $currents 0] * 1e3}] \
    [expr {[lindex $currents [expr {$count / 2}]] * 1e3}] [expr {[lindex $currents end] * 1e3}]]
}

dict for {slice_name drop} $worst_slice {
  puts [format "LOADS %s worst %.2f mV" $slice_name [expr {$drop * 1e3}]]
}

set miss 0
foreach {label entry} [list worst $worst "top cells" $worst_own] {
  lassign $entry drop name x y
  set pct [expr {100.0 * $drop / $supply}]
  set verdict [expr {$pct <= $limit_pct ? "met" : "MISSED"}]
  puts [format "RESULT %s %-9s %6.2f mV %5.2f %% (limit %.1f %%) %s at %s (%s, %s) %s" \
    $net_name $label [expr {$drop * 1e3}] $pct $limit_pct $verdict $name $x $y [place_of $x $y]]
  if {$label eq "worst" && $pct > $limit_pct} {
    set miss 1
  }
}
puts "TERMINALS $rows, LOADS $loads"
puts [expr {$miss ? "FAIL $net_name" : "PASS $net_name"}]
exit $miss
