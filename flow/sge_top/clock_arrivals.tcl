# CLOCK ARRIVALS BY REGION
# Writes the late clock arrival at SS (the flow's SDC and its derates) of
# each region that the tree stage aligns: the mean over the registers of
# the west block and of each spine lane, and each slice's clock pin. With
# SGE_ARRIVAL_SPEF=none it reads the tree stage's database on the stage's
# own wire estimate (cts_pre.tcl's clock wire RC); otherwise the final
# database with the SPEF given. flow/scripts/clock_offsets.py compares two
# such files. The output goes to SGE_ARRIVAL_OUT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SGE_ARRIVAL_DB) $::env(SGE_ARRIVAL_SDC)
source $::env(SGE_ROOT)/flow/common/gates.tcl
set ::clock_tree_built 1
source $::env(SGE_BUILD)/$::env(DESIGN_NAME)/flow.sdc
set_propagated_clock [all_clocks]
if {$::env(SGE_ARRIVAL_SPEF) eq "none"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(SGE_ARRIVAL_SPEF)
}

proc region_flops {net} {
  lassign [clock_loads $net] flops gates buffers
  foreach gate $gates {
    lappend flops {*}[region_flops [[$gate findITerm GCLK] getNet]]
  }
  return $flops
}

set block [ord::get_db_block]
set out [open $::env(SGE_ARRIVAL_OUT) w]
puts $out "# region arrival_ps registers ($::env(SGE_ARRIVAL_DB), SPEF $::env(SGE_ARRIVAL_SPEF))"
foreach region {west lane0 lane1 lane2 lane3} {
  set net [$block findNet clknet_clkbuf_${region}_root]
  if {$net eq "NULL"} {
    utl::error FLW 950 "no root net for $region"
  }
  set flops [region_flops $net]
  if {[llength $flops] == 0} {
    utl::error FLW 951 "no registers below $region"
  }
  puts $out [format "%s %.1f %d" $region [mean_arrival $flops] [llength $flops]]
}
foreach index {0 1 2 3} {
  set arrival [get_property [get_pins u_slice$index/clk] arrival_max_rise]
  if {$arrival eq ""} {
    utl::error FLW 952 "no clock arrival at u_slice$index/clk"
  }
  puts $out [format "slice%d %.1f 1" $index $arrival]
}
close $out
