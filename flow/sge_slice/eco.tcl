source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The route stage repairs on global-route estimates, which were 45 ps
# optimistic on the long mode-decode nets to the far banks and missed two
# port hold paths by 8 ps at FF. This round repairs against the extracted
# wires of the routed slice, which eco_extract.tcl wrote.
set spef $::env(OBJECTS_DIR)/5_3_fillcell.spef

proc report_slack {label} {
  puts "$label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# The database keeps the route stage's guides, which the resizer reads as
# router trees, and some no longer reach every pin of their net after the
# route stage's own repair (RSZ-0074). They are cleared, so the repair
# uses Steiner trees and global routing below makes them again.
remove_fillers
foreach net [$block getNets] {
  $net clearGuides
}

# CONSTRAINTS
# The tree is marked built, so that the port budgets count from the mean
# arrival of the routed tree.
set ::clock_tree_built 1
source $::env(SGE_BUILD)/$::env(DESIGN_NAME)/flow.sdc
set_propagated_clock [all_clocks]
# New and changed nets are estimated from placement. The SPEF, read after
# the estimate, gives every other net its extracted wires.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_slack "extracted, before the ECO"

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Hold first, with the flow's margin, then setup with 15 ps kept for the
# difference between this session's timing and sign-off's.
repair_timing -hold -hold_margin 10 -verbose
repair_timing -setup -setup_margin 15 -skip_gate_cloning -skip_buffering -skip_pin_swap \
  -skip_buffer_removal -verbose
detailed_placement
check_placement
report_slack "extracted, after the repair"

# ROUTING
# Every signal net is routed again from new global routes. Routing only the
# nets of new and changed cells stopped at a pin of an untouched register
# beside a hold buffer, for which the incremental pin access found no
# access point (DRT-1231).
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
  }
}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
puts "ECO: $changed cells new or changed, $nets nets routed again"

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
