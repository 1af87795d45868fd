source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The database holds only the LVT and RVT cells that synthesis read, so the
# SLVT cells are added for the swaps below.
if {[[ord::get_db] findMaster INVx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set block [ord::get_db_block]

# THRESHOLD SWAPS ONLY
# Run 32's ECO added and resized cells, and detailed routing after it did
# not converge: routed again from the global routes it stood at 70
# violations after 2 h 43 min. This ECO changes nothing but threshold
# voltages. An ASAP7 cell's RVT and LVT views differ only in their implant
# layers (same size, same pins), so the routed wires stay as they are and
# no routing step follows. It repairs setup by making cells on failing
# paths LVT, slew by making the drivers of slow nets LVT, and hold by
# making cells on short paths RVT where their setup has room. A path that
# still misses with every cell LVT gets SLVT cells, which have the same
# size and pins in the kit's LEF.
proc report_slack {label} {
  puts "$label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# WIRES AND CONSTRAINTS
# The wires are those that eco_extract.tcl extracted. They are read before
# the SDC, since the port budgets count from the tree's mean arrival, and
# the SDC picks the register that stands for it when it is sourced. With
# the SDC first, the pick on estimated wires sat 25 ps late at SS on run
# 36, and every input and output budget read 25 ps short. The wires are
# read again after the SDC, whose port loads are otherwise left out.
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
report_slack "extracted, before the ECO"

# The same cell at another threshold, or "" if the libraries have none.
# Registers, latches and clock gates keep theirs. A trial that made scan
# flops RVT reported -1957.5 ps of setup at SS. That figure was stale:
# reading a pin's slack right after replace_cell on a scan flop left the
# timer with a scan_en path whose required time was zero. The paths
# themselves stayed at -20.0 ps, but the swaps have not been tried again.
proc vt_twin {inst vt} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base from] || $from eq $vt
      || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
    return ""
  }
  set cells [get_lib_cells -quiet */${base}_ASAP7_75t_$vt]
  if {[llength $cells] == 0 || [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt] eq "NULL"} {
    return ""
  }
  return [lindex $cells 0]
}

set swaps [dict create]
proc swap {inst vt} {
  set twin [vt_twin $inst $vt]
  if {$twin eq ""} {
    return 0
  }
  set name [$inst getName]
  if {![dict exists $::swaps $name]} {
    dict set ::swaps $name [[$inst getMaster] getName]
  }
  replace_cell [get_cells $name] $twin
  return 1
}

# The standard cells that drive the pins of a list of paths, each once.
# They are all read before any is swapped, since a swap frees the paths.
proc paths_cells {path_ends} {
  set cells {}
  foreach path_end $path_ends {
    lappend cells {*}[path_cells $path_end]
  }
  return [lsort -unique $cells]
}

proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend cells $inst
    }
  }
  return $cells
}

source $::env(SGE_ROOT)/flow/sge_top/clock_trim.tcl
report_slack "after the clock trim"

# SETUP
# Every standard cell on a path that misses by less than the margin is
# made LVT, worst paths first, until no such path has an RVT cell left.
set setup_margin 10
for {set pass 1} {$pass <= 10} {incr pass} {
  set changed 0
  foreach inst [paths_cells [find_timing_paths -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]] {
    incr changed [swap $inst L]
  }
  utl::info FLW 987 "setup pass $pass: $changed cells made LVT"
  if {$changed == 0} {
    break
  }
}

report_worst_slack -max -digits 1

# SLVT
# Cells on paths still short of the setup margin are made SLVT, worst
# paths first. On run 38 these were the sts_ready paths into u_cmd, whose
# minimum input delay of 0 also makes them short for hold at FF, so a swap
# is undone where a path through the cell would keep less than the hold
# floor.
set hold_floor 5.0
for {set pass 1} {$pass <= 5} {incr pass} {
  set changed 0
  set undone 0
  foreach inst [paths_cells [find_timing_paths -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]] {
    set name [$inst getName]
    set before [[$inst getMaster] getName]
    if {![swap $inst SL]} {
      continue
    }
    set hold ""
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && ($hold eq "" || $slack < $hold)} {
        set hold $slack
      }
    }
    if {$hold ne "" && $hold < $hold_floor} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$before] 0]
      incr undone
    } else {
      incr changed
    }
  }
  utl::info FLW 999 "SLVT pass $pass: $changed cells made SLVT, $undone kept for hold"
  if {$changed == 0} {
    break
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SLEW
# A net with a pin over its slew limit gets an LVT driver, which is a
# little stronger, and a driver that is LVT already gets an SLVT one,
# undone where a path through it would keep less than the hold floor. The
# pins are read from the slew report, twice, so that a driver made LVT in
# the first pass whose net is still over becomes SLVT in the second. On
# run 44 two nets stayed over (332.8 ps from a BUFx5 made LVT there, and
# 320.9 ps from an OR4x1 that was LVT already, against 320).
for {set pass 1} {$pass <= 2} {incr pass} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set slew_report [sta::redirect_string_end]
  set changed 0
  set made_slvt 0
  set over 0
  set drivers [dict create]
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    incr over
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] 1
    }
  }
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {[swap $inst L]} {
      incr changed
      continue
    }
    set before [[$inst getMaster] getName]
    if {![swap $inst SL]} {
      continue
    }
    set hold ""
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && ($hold eq "" || $slack < $hold)} {
        set hold $slack
      }
    }
    if {$hold ne "" && $hold < $hold_floor} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$before] 0]
    } else {
      incr made_slvt
    }
  }
  utl::info FLW 988 "slew pass $pass: $over pins over, $changed drivers made LVT, $made_slvt SLVT"
}
report_worst_slack -max -digits 1

# HOLD
# A cell on a path that misses hold is made RVT if every path through it
# keeps the setup margin; the swap is undone otherwise.
set changed 0
set made_rvt [dict create]
foreach inst [paths_cells [find_timing_paths -path_delay min -group_path_count 200 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]] {
  set name [$inst getName]
  set before [[$inst getMaster] getName]
  if {![swap $inst R]} {
    continue
  }
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne "" && $worst < $setup_margin} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$before] 0]
  } else {
    incr changed
    dict set made_rvt $name $before
  }
}
utl::info FLW 989 "hold: $changed cells made RVT"

# Each swap above is judged on its own output pins alone, so the cells made
# RVT are checked once more together, on a full timing update, and a cell
# on a path that now misses setup is put back.
for {set pass 1} {$pass <= 3} {incr pass} {
  sta::delays_invalid
  set restored 0
  foreach inst [paths_cells [find_timing_paths -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack]] {
    set name [$inst getName]
    if {[dict exists $made_rvt $name]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $made_rvt $name]] 0]
      dict unset made_rvt $name
      incr restored
    }
  }
  utl::info FLW 903 "hold pass $pass: $restored cells put back for setup"
  if {$restored == 0} {
    break
  }
}

# HOLD CLOCK TRIM
# A path that still misses hold has no cell left to slow: on run 44 the
# one miss (-3.0 ps at FF, u_drain/r_half into u_spine0/rd_half) ran
# through two RVT cells, from the west block, whose clock comes through
# fifteen pads that shrink more at FF than lane 0's trunk wires do. Its
# launch register's clock is then made later by making the clock pads
# above it RVT, nearest first. A swap stays only if the path's endpoint
# gains, no hold slack in the design falls below its value before, and
# the worst setup slack stays at or above the lesser of its value before
# and the setup margin.
set hold_trimmed 0
for {set pass 1} {$pass <= 10} {incr pass} {
  sta::delays_invalid
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack] 0]
  if {$path eq ""} {
    break
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[catch {sta::sta_to_db_pin [get_property $path startpoint]} iterm]} {
    set iterm ""
  }
  if {$iterm eq "" || $iterm eq "NULL"} {
    utl::warn FLW 966 "hold at $endpoint ($slack ps) starts at a port, no clock pad to trim"
    break
  }
  set launch [[$iterm getInst] getName]
  set hold_all [worst_slack_of min]
  set setup_all [worst_slack_of max]
  set swapped 0
  foreach pad [clock_pads $launch] {
    set pad_name [$pad getName]
    set before [[$pad getMaster] getName]
    if {![swap $pad R]} {
      continue
    }
    set gained [worst_slack_of min -to [get_pins $endpoint]]
    set hold_after [worst_slack_of min]
    set setup_after [worst_slack_of max]
    if {$gained > $slack && $hold_after >= $hold_all && $setup_after >= min($setup_all, $setup_margin)} {
      utl::info FLW 967 [format "hold at %s from %.1f to %.1f ps: %s made RVT, worst setup %.1f ps" \
        $endpoint $slack $gained $pad_name $setup_after]
      incr hold_trimmed
      set swapped 1
      break
    }
    replace_cell [get_cells $pad_name] [lindex [get_lib_cells */$before] 0]
  }
  if {!$swapped} {
    utl::warn FLW 968 [format "hold at %s (%.1f ps): no clock pad above %s can be made slower" $endpoint $slack $launch]
    break
  }
}
utl::info FLW 969 "hold clock trim: $hold_trimmed pads made RVT"

sta::delays_invalid
report_slack "after the threshold swaps"
report_checks -path_delay max -digits 1 -fields {slew cap}

# CHECK
# Every swapped cell must keep its size, so that the routed wires still
# reach its pins.
set moved 0
dict for {name original} $swaps {
  set inst [$block findInst $name]
  set old [[ord::get_db] findMaster $original]
  if {[$old getWidth] != [[$inst getMaster] getWidth] || [$old getHeight] != [[$inst getMaster] getHeight]} {
    utl::error FLW 990 "$name: $original and [[$inst getMaster] getName] differ in size"
  }
  if {[[$inst getMaster] getName] ne $original} {
    incr moved
  }
}
utl::info FLW 991 "$moved cells have another threshold"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
