source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# BUFFER CHANGES WITH INCREMENTAL ROUTING
# The threshold swaps of eco.tcl cannot shorten a path or split a wire. On
# run 38 the setup misses all ran from sts_ready through two hold buffers
# that global routing's repair had put on the port's net, with 44.6 ps of
# hold left at FF behind them, and three nets of 94 to 160 um came out of
# detailed routing over the slew limit with LVT drivers. This step removes
# hold buffers that a failing setup path passes where the hold behind them
# keeps its margin, and splits each net over the slew limit with a buffer
# half-way. Only the nets that change lose their wires. Detailed routing
# keeps the wires of every other net and routes the changed ones.

# WIRES AND CONSTRAINTS
# The same order as in eco.tcl, for the same reason.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_3_fillcell.spef
}
set ::clock_tree_built 1
source $::env(SGE_BUILD)/$::env(DESIGN_NAME)/flow.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_3_fillcell.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# GUIDES
# The changed nets get guides from incremental global routing, and every
# other net keeps those that it was routed in. With guides from a new
# global route, detailed routing reached nets that this step had not
# changed and stopped on a pin without access (DRT-1231). The fillers come
# out first, so that the new buffers find sites.
source $::env(FASTROUTE_TCL)
source $::env(SGE_ROOT)/flow/sge_top/global_route.tcl
remove_fillers
if {![grt::have_routes]} {
  utl::error FLW 976 "the routed database holds no guides"
}
global_route -start_incremental

set changed_nets {}
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# HOLD BUFFERS ON FAILING SETUP PATHS
# A hold buffer's delay at the fast corner is taken from the early arrivals
# at its pins. It is removed when every path behind it keeps the margin
# without that delay. The buffers are read from the paths before any is
# removed, since a removal frees the paths.
set hold_margin 10.0
set candidates {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[regexp {(^|/)hold[_a-z]*[0-9]+$} $name]
        && [regexp {^(BUF|HB)} [get_property $cell ref_name]]
        && [lsearch -exact $candidates $name] < 0} {
      lappend candidates $name
    }
  }
}

set removed 0
foreach name $candidates {
  set cell [get_cells $name]
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                       [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
  set hold [get_property $output slack_min]
  if {$hold - $delay < $hold_margin} {
    utl::info FLW 980 [format "%s kept: hold %.1f ps behind it, %.1f ps through it" $name $hold $delay]
    continue
  }
  set nets [list [[[sta::sta_to_db_pin $input] getNet] getName] [[[sta::sta_to_db_pin $output] getNet] getName]]
  remove_buffers $cell
  incr removed
  utl::info FLW 981 [format "%s removed: hold %.1f ps behind it, %.1f ps through it" $name $hold $delay]
  lappend changed_nets {*}$nets
}
utl::info FLW 982 "$removed hold buffers removed from failing setup paths"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SLEW
# Each net with a pin over the limit gets a buffer half-way between its
# driver and the loads over the limit, which the buffer then drives.
set buffer_cell BUFx4_ASAP7_75t_L
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 4
set slew_report [sta::redirect_string_end]
set over_loads [dict create]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
    continue
  }
  dict lappend over_loads [[$iterm getNet] getName] $iterm
}

set inserted 0
dict for {net_name iterms} $over_loads {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [pin_location $driver] x0 y0
  } else {
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x1 0
  set y1 0
  set load_pins {}
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set x1 [expr {$x1 + $x}]
    set y1 [expr {$y1 + $y}]
    lappend load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set x1 [expr {$x1 / [llength $iterms]}]
  set y1 [expr {$y1 / [llength $iterms]}]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  incr inserted
  insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins -location [list $x $y] \
    -buffer_name eco_slew$inserted -net_name eco_slew_net$inserted
  lappend changed_nets $net_name [[[sta::sta_to_db_pin [lindex $load_pins 0]] getNet] getName]
  utl::info FLW 983 [format "%s: buffer at (%.1f, %.1f) um for %d loads" $net_name $x $y [llength $iterms]]
}
utl::info FLW 984 "$inserted nets over the slew limit split"

# CLOCK PIN SLEW
# A register's clock pin is held to 60 ps at SS. On run 38 the one pin over
# that, a tck register at 67.5 ps, shared its net with a buffer 111 um
# away. The loads more than 50 um from the driver get a buffer of their own
# beside it, so that the long wire no longer loads the near pins.
set clock_slew_limit 60.0
set far_distance 50.0
set clock_nets {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    lappend clock_nets [[[sta::sta_to_db_pin $pin] getNet] getName]
  }
}
set split 0
foreach net_name [lsort -unique $clock_nets] {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [pin_location $driver] x0 y0
  set dbu [$block getDbUnitsPerMicron]
  set load_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [pin_location $iterm] x y
    if {(abs($x - $x0) + abs($y - $y0)) / double($dbu) > $far_distance} {
      lappend load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $load_pins] == 0} {
    utl::warn FLW 978 "$net_name: a clock pin over the limit and no load beyond $far_distance um"
    continue
  }
  incr split
  set master [[$driver getInst] getMaster]
  insert_buffer -buffer_cell [lindex [get_lib_cells */[$master getName]] 0] -load_pins $load_pins \
    -location [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]] \
    -buffer_name eco_clock$split -net_name eco_clock_net$split
  set new_net [[sta::sta_to_db_pin [lindex $load_pins 0]] getNet]
  $new_net setSigType CLOCK
  lappend changed_nets $net_name [$new_net getName]
  utl::info FLW 979 "$net_name: [llength $load_pins] loads beyond $far_distance um given a [$master getName]"
}
utl::info FLW 977 "$split clock nets split"

# PLACEMENT
# Every other cell is fixed while the new ones are legalized, since a moved
# cell would leave its routed wires behind.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![regexp {eco_(slew|clock)[0-9]+$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# ROUTING
# The changed nets lose their wires. Detailed routing leaves the routed nets
# alone in its first iterations and routes these.
set changed_nets [lsort -unique $changed_nets]
foreach net_name $changed_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 985 "[llength $changed_nets] nets to route: $changed_nets"
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -droute_end_iter 20 -drc_report_iter_step 1 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
if {![design_is_routed -verbose]} {
  utl::error FLW 986 "the ECO left nets unrouted"
}
write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
