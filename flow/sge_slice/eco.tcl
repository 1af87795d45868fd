source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_slack {label} {
  puts "$label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# CONSTRAINTS
# The route stage repairs on global-route estimates, which were 45 ps
# optimistic on the long mode-decode nets to the far banks. This round
# repairs against the extracted wires of the routed slice, which
# eco_extract.tcl wrote. The tree is marked built, so that the port budgets
# count from the mean arrival of the routed tree.
remove_fillers
set ::clock_tree_built 1
source $::env(SGE_BUILD)/$::env(DESIGN_NAME)/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_3_fillcell.spef
}
report_slack "extracted, before the ECO"

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# The route stage's wires stay, and only what the repair changes is routed
# again. Setup repair only resizes and swaps Vt: a pin swap or a removed
# buffer leaves wires that no longer reach their pins (RSZ-0074).
global_route -start_incremental

# The routed wires differ from the extraction that the repair reads, and
# one pin of run 22 ended at 321.4 ps against the slew limit of 320, so
# slew is repaired with a margin of 10%.
repair_design -slew_margin 10 -verbose
repair_timing -hold -hold_margin 10 -verbose

# Every wire is routed again below, and on run 46 that cost the worst
# ln_mode path 20 ps between this view (+18.1 ps) and sign-off (-2.2 ps),
# so setup is repaired to 40 ps past the limit.
repair_timing -setup -setup_margin 40 -skip_gate_cloning -skip_buffering -skip_pin_swap \
  -skip_buffer_removal -verbose

# Every cell that the repair left alone is locked while the new and resized
# ones are legalized, so that no untouched net loses its pins.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
# Incremental pin access stopped on untouched pins beside new cells
# (DRT-1231, a register's D beside a hold buffer, then a scan enable).
# Every signal wire is therefore taken off and routed again on the guides,
# which global routing keeps for untouched nets and redoes for changed ones.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [llength $changed] cells new or changed, $destroyed nets routed again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
