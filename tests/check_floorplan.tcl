# SGE_CHECK_DB names another database than the placed one.
set level $::env(DESIGN_NAME)
set database [expr {[info exists ::env(SGE_CHECK_DB)] ? $::env(SGE_CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
if {![file exists $database]} {
  puts "FAIL database: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc judge {ok rule text} {
  upvar #0 failures failures
  if {$ok} {
    puts "pass $rule: $text"
  } else {
    puts "FAIL $rule: $text"
    incr failures
  }
}

proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / double($dbu)}]
}

# TARGETS
# Slice: about 2:1 wide, 53% utilization at the outline (the margin covers
# the tree and hold buffers still to come), top metal M6 with power pins on
# M6, banks in mirrored pairs, two chains. Top: signals up to M7, eight chains.
if {$level eq "sge_slice"} {
  set top_signal_layer M6
  set power_pin_layer M6
  set chains 2
  set aspect_range {1.8 2.2}
  set utilization_range {40 60}
} else {
  set top_signal_layer M7
  set power_pin_layer M9
  set chains 8
  set aspect_range {}
  set utilization_range {30 70}
}
set exclude [expr {[info exists ::env(SGE_SCAN_EXCLUDE)] ? $::env(SGE_SCAN_EXCLUDE) : {}}]

# OUTLINE AND UTILIZATION
# Filler and decap cells are left out, so the figure is the same on a
# placed and on a final database.
set width [um [$core dx]]
set height [um [$core dy]]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $cell_area / ($width * $height)}]
if {[llength $aspect_range]} {
  set aspect [expr {$width / $height}]
  judge [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] aspect \
    [format "%.1f x %.1f um, %.2f:1 (allowed %s)" $width $height $aspect $aspect_range]
}
judge [expr {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]}] utilization \
  [format "%.1f%% of the core (allowed %s)" $utilization $utilization_range]

# ROUTING LAYERS
set max_layer $::env(MAX_ROUTING_LAYER)
judge [expr {$max_layer eq $top_signal_layer}] routing_layers "MAX_ROUTING_LAYER $max_layer, wanted $top_signal_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_pins {}
set power_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        dict set power_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
judge [expr {![llength $high_pins]}] pin_layers "[llength $high_pins] signal pins above $top_signal_layer [lrange $high_pins 0 4]"
judge [expr {[dict keys $power_layers] eq [list $power_pin_layer]}] power_pins "supply pins on [dict keys $power_layers], wanted $power_pin_layer"

# PIN SIDES
proc side_of {bterm} {
  upvar #0 die die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![llength [$bterm getBPins]] || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  set wanted [expr {[string match pt_in* $name] ? "north" : "south"}]
  if {[side_of $bterm] ne $wanted} {
    lappend misplaced "$name ([side_of $bterm])"
  }
}
judge [expr {![llength $unplaced]}] pins_placed "[llength $unplaced] pins unplaced [lrange $unplaced 0 4]"
judge [expr {![llength $misplaced]}] pin_sides "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

if {$level eq "sge_slice"} {
  # pt_out bit i lies right below pt_in bit i.
  set skewed {}
  for {set bit 0} {$bit < 128} {incr bit} {
    set north [$block findBTerm "pt_in\[$bit\]"]
    set south [$block findBTerm "pt_out\[$bit\]"]
    if {$north eq "NULL" || $south eq "NULL" || [[$north getBBox] xMin] != [[$south getBBox] xMin]} {
      lappend skewed $bit
    }
  }
  judge [expr {![llength $skewed]}] pass_through_pins "[llength $skewed] pt_out bits not below their pt_in bit"
}

# MACROS
set outside {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$inst getName]
  }
}
judge [expr {![llength $outside]}] macros_inside "[llength $outside] macros outside the die $outside"

if {$level eq "sge_slice"} {
  set banks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
      dict set banks $bank $inst
    }
  }
  judge [expr {[dict size $banks] == 8}] banks "[dict size $banks] banks found, wanted 8"
  set wrong {}
  set row_y {}
  for {set pair 0} {$pair < 4 && [dict size $banks] == 8} {incr pair} {
    set left [dict get $banks [expr {2 * $pair}]]
    set right [dict get $banks [expr {2 * $pair + 1}]]
    # Pins on the west edge in R0, so the left bank is mirrored.
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
      lappend wrong "pair $pair: [$left getOrient] [$right getOrient]"
    }
    if {[[$left getBBox] xMax] >= [[$right getBBox] xMin]} {
      lappend wrong "pair $pair: banks out of order"
    }
    lappend row_y [[$left getBBox] yMin] [[$right getBBox] yMin]
  }
  judge [expr {![llength $wrong]}] bank_pairs "[llength $wrong] pairs without facing pin edges $wrong"
  set north_gap [expr {[um [$core yMax]] - [um [lindex [lsort -integer $row_y] 0]] - 33.6}]
  judge [expr {[llength [lsort -unique $row_y]] == 1 && $north_gap < 1.0}] bank_row \
    [format "banks in one row %.2f um below the north edge" $north_gap]
}

if {$level eq "sge_top"} {
  # Slices in one row under a strip of cell rows along the north edge (for
  # the pt_in port buffers), plain channels of at most 12 um, the descriptor
  # queue mirrored so that its pins face east. The tag tables stand side by
  # side in R0, pins facing west, at the east end of the west block and just
  # above the spine band under the slices.
  set slices {}
  set queues {}
  set tables {}
  foreach inst $macros {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
      sge_slice {
        lappend slices [list [$box xMin] [$box xMax] [$box yMax] [$inst getOrient] [$box yMin]]
      }
      fakeram7_64x256 {
        lappend queues $inst
      }
      fakeregfile_128x64 {
        lappend tables [list [$box xMin] $inst]
      }
    }
  }

  # SRAMS
  set wrong {}
  if {[llength $queues] != 1 || [llength $tables] != 2} {
    lappend wrong "[llength $queues] descriptor queues and [llength $tables] tag tables, wanted 1 and 2"
  }
  foreach inst $queues {
    if {[$inst getOrient] ne "MY"} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  set reference ""
  if {![info exists ::env(SGE_WEST_WIDTH)] || ![llength $slices]} {
    lappend wrong "no SGE_WEST_WIDTH or no slices to place the tag tables against"
  } else {
    set band_top [um [tcl::mathfunc::min {*}[lmap slice $slices {lindex $slice 4}]]]
    set west_width $::env(SGE_WEST_WIDTH)
    set reference [format "(spine band top %.2f um, west block %.2f um wide)" $band_top $west_width]
    set row_y {}
    set last_x {}
    foreach entry [lsort -integer -index 0 $tables] {
      set inst [lindex $entry 1]
      set box [$inst getBBox]
      set rise [expr {[um [$box yMin]] - $band_top}]
      # The floorplan lifts the tables 2.16 to 4.32 um clear of the band, onto
      # the 2.16 um grid of their M4 pins. Two tables and their gaps fit in
      # four table widths.
      set reach [expr {4 * [um [$box getDX]]}]
      if {[$inst getOrient] ne "R0" || $rise < 0 || $rise > 4.32
          || [um [$box xMax]] > $west_width || [um [$box xMin]] < $west_width - $reach
          || ($last_x ne "" && [$box xMin] < $last_x)} {
        lappend wrong [format "%s %s at (%.2f, %.2f)" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
      }
      dict set row_y [$box yMin] 1
      set last_x [$box xMax]
    }
    if {[dict size $row_y] > 1} {
      lappend wrong "tag tables not side by side"
    }
  }
  judge [expr {![llength $wrong]}] sram_orientation "[llength $wrong] SRAMs misplaced $reference $wrong"
  set slices [lsort -integer -index 0 $slices]
  set problems {}
  foreach slice $slices {
    lassign $slice x0 x1 y1 orient
    if {$y1 != [lindex $slices 0 2] || $orient ne "R0"} {
      lappend problems "slice at [um $x0] out of the row or not in R0"
    }
    # u_slice3 reaches the east edge of the die, past the core.
    set row_x0 [expr {max($x0, [$core xMin])}]
    set row_x1 [expr {min($x1, [$core xMax])}]
    set strip_rows 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $y1 && [$box xMin] <= $row_x0 && [$box xMax] >= $row_x1} {
        incr strip_rows
      }
    }
    if {!$strip_rows} {
      lappend problems "slice at [um $x0] without a row above it"
    }
  }
  for {set index 1} {$index < [llength $slices]} {incr index} {
    set gap [um [expr {[lindex $slices $index 0] - [lindex $slices [expr {$index - 1}] 1]}]]
    if {$gap > 12.0 || $gap < 0} {
      lappend problems [format "channel of %.2f um" $gap]
    }
  }
  judge [expr {[llength $slices] == 4 && ![llength $problems]}] slice_row "[llength $slices] slices $problems"

  # Pass-through quarter s above and below slice s, scan_in[2s] and
  # scan_in[2s + 1] below slice s from s = 1 on, and every other pin west of
  # the end of u_slice0, on the west block and the spine's west end.
  set astray {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND} || ![llength $slices]} {
      continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[regexp {^pt_(in|out)\[([0-9]+)\]$} $name -> direction bit]} {
      set slice [lindex $slices [expr {$bit / 128}]]
      if {[$box xMin] < [lindex $slice 0] || [$box xMax] > [lindex $slice 1]} {
        lappend astray $name
      }
    } elseif {[regexp {^scan_in\[([0-9]+)\]$} $name -> bit] && $bit >= 2} {
      set slice [lindex $slices [expr {$bit / 2}]]
      if {[$box xMin] < [lindex $slice 0] || [$box xMax] > [lindex $slice 1]} {
        lappend astray $name
      }
    } elseif {[$box xMax] > [lindex $slices 0 1]} {
      lappend astray $name
    }
  }
  judge [expr {![llength $astray]}] pin_places "[llength $astray] pins away from their slice or the west end [lrange $astray 0 4]"

  # Each spine lane's cells lie in its fence under its own slice.
  set stray {}
  set regions 0
  foreach region [$block getRegions] {
    incr regions
    set boxes [$region getBoundaries]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set cell [$inst getBBox]
        set inside 0
        foreach box $boxes {
          if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
            set inside 1
          }
        }
        if {!$inside} {
          lappend stray [$inst getName]
        }
      }
    }
  }
  judge [expr {$regions == 4 && ![llength $stray]}] spine_fences "$regions fences, [llength $stray] lane cells outside [lrange $stray 0 3]"
}

# KEEP-OUTS
# No standard cell within 1 um of a macro (the rows are cut there).
set intruders {}
set halo [expr {round(0.9 * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend intruders [$inst getName]
    }
  }
}
judge [expr {![llength $intruders]}] keep_outs "[llength $intruders] cells inside a macro keep-out [lrange $intruders 0 3]"

# SCAN CHAINS
# Each chain is followed from its head through buffers and inverters to the
# next scan input, until it reaches its scan output.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc scan_hops {net} {
  set found {}
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set heads $::env(SGE_SCAN_HEADS)
set tails $::env(SGE_SCAN_TAILS)
set chained {}
set lengths {}
set broken {}
for {set k 0} {$k < [llength $heads]} {incr k} {
  set head [lindex $heads $k]
  if {[string match */* $head]} {
    set parts [split $head /]
    set inst [$block findInst [join [lrange $parts 0 end-1] /]]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [lindex $parts end]] getNet]}]
  } else {
    set bterm [$block findBTerm $head]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL"} {
    set hops [scan_hops $net]
    set flops [lsearch -all -inline -index 0 $hops flop]
    set ports [lsearch -all -inline -index 0 $hops port]
    if {[llength $flops] > 1} {
      lappend broken "chain $k forks after [expr {$last eq {} ? $head : [$last getName]}]"
      break
    }
    if {[llength $flops] == 1} {
      set last [lindex $flops 0 1]
      if {[dict exists $chained [$last getName]]} {
        lappend broken "chain $k loops at [$last getName]"
        break
      }
      dict set chained [$last getName] $k
      incr length
      set net [[$last findITerm QN] getNet]
      continue
    }
    set names [lmap port $ports {[lindex $port 1] getName}]
    if {[lindex $tails $k] in $names} {
      set end [lindex $tails $k]
    } elseif {[llength $names] == 1} {
      set end [lindex $names 0]
    }
    break
  }
  if {$end ne [lindex $tails $k]} {
    lappend broken "chain $k ends at '$end', wanted [lindex $tails $k]"
  }
  if {$last ne ""} {
    foreach pattern $exclude {
      if {[string match $pattern [string map {\\ {}} [$last getName]]]} {
        lappend broken "chain $k ends on excluded flop [$last getName]"
      }
    }
  }
  lappend lengths $length
}
judge [expr {[llength $heads] == $chains && ![llength $broken]}] scan_chains \
  "[llength $heads] chains of $lengths flops, wanted $chains [lrange $broken 0 3]"

set loose {}
set wrong_flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  set excluded 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {[string match SDFH* $cell] && ![dict exists $chained [$inst getName]]} {
    lappend loose $name
  }
  if {$excluded && [dict exists $chained [$inst getName]]} {
    lappend wrong_flops $name
  }
  if {!$excluded && [regexp {^DFF} $cell]} {
    lappend wrong_flops $name
  }
}
judge [expr {![llength $loose]}] scan_coverage "[llength $loose] scan flops in no chain [lrange $loose 0 3]"
judge [expr {![llength $wrong_flops]}] scan_exclusions "[llength $wrong_flops] flops scanned against the exclusions or left plain [lrange $wrong_flops 0 3]"
if {[llength $lengths] > 1} {
  set spread [expr {double([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths]}]
  judge [expr {$spread <= 0.1}] scan_balance [format "chain lengths within %.0f%%" [expr {100 * $spread}]]
}

if {$failures} {
  puts "check_floorplan: $failures rules failed on $database"
  exit 1
}
puts "check_floorplan: all rules passed on $database"
