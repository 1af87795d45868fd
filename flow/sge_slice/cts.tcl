# LEAF BUFFERS
# The tree builder leaves some leaf buffers of the gated bank trees up to
# 30 um from their registers, whose clock slew at typical then reached
# 63 ps against a limit of 60. Each leaf buffer more than 5 um from the
# middle of its registers is moved there before the tree is timed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL"} continue

  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    if {[string match BUF* [[$sink getMaster] getName]] || [[$sink getMaster] isBlock]} {
      set xs {}
      break
    }
    lassign [$sink getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue

  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$inst getLocation] x0 y0
  if {abs($x - $x0) + abs($y - $y0) > 5 * $dbu} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "moved $moved leaf clock buffers to their registers"

# BANK ROW CROSSINGS
# A branch buffer in a steering channel may drive leaves on both sides of
# the bank row. Global routing keeps clock wires on M4 to M6, finds the
# channel full and takes such a net around the end of the row, which the
# estimate here cannot see. The leaves south of the row get a copy of their
# branch buffer among them, fed from the branch buffer's own input net,
# whose driver is south of the row too.
set row_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend row_bottom [lindex [$inst getLocation] 1] }
}
set row_bottom [tcl::mathfunc::min {*}$row_bottom]
set crossings {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  if {[lindex [$inst getLocation] 1] < $row_bottom} continue
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL"} continue
  set parent [$input getFirstOutput]
  if {$parent eq "NULL" || [lindex [[$parent getInst] getLocation] 1] >= $row_bottom} continue
  set south {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    if {[string match clkbuf* [$sink getName]] && [lindex [$sink getLocation] 1] < $row_bottom} {
      lappend south $iterm
    }
  }
  if {[llength $south]} { lappend crossings [list $inst $input $south] }
}
foreach crossing $crossings {
  lassign $crossing inst input south
  set name [$inst getName]_south
  set twin [odb::dbInst_create $block [$inst getMaster] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$twin findITerm A] connect $input
  [$twin findITerm Y] connect $net
  set xs {}
  set ys {}
  foreach iterm $south {
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $twin setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $twin setPlacementStatus PLACED
  puts "[$inst getName]: [llength $south] leaves south of the bank row given to $name"
}
detailed_placement

# CLOCK GATES
# The bank gates' trees came out 262 to 364 ps at SS against a free mean
# near 280, and the late bank write-data registers broke the port skew
# limit by 9 ps. The SDC is read with the tree's latencies first, since
# the move is limited by each gate's enable slack.
set ::clock_tree_built 1
source $::env(SGE_BUILD)/$::env(DESIGN_NAME)/flow.sdc
source $::env(SGE_ROOT)/flow/common/gates.tcl
balance_clock_gates [[$block findBTerm clk] getNet] 60 15

# BANK CLOCKS
# The banks are clocked 80 ps ahead of their input registers, which gives
# the 50 ps hold of the macro pins without a chain of buffers at each pin.
# With the builder's macro tree, the bank registers came out level with
# the macros, and 2,686 hold buffers crowded the routing below the bank
# row (20 overflows at global route).
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
lead_macro_clocks [[$block findBTerm clk] getNet] $banks 80 60

# POST-TREE REPAIR
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again before repair. ORFS has unset
# SDC_FILE by now.
# With the bank gates lined up, the bank registers no longer trail the
# macro clocks, and the hold repair at the macro pins reached the stock cap
# of buffers (RSZ-0060 after 2,648). The kit's hold cells are freed for it,
# and the cap is raised.
source $::env(SGE_BUILD)/$::env(DESIGN_NAME)/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing_helper -setup -max_buffer_percent 40

# HOLD DELAY CELLS
# Repair chose BUFx2 of about 12 ps at FF. With the pass-through's hold
# budget it strung up to 13 of them across the bank row (run 20), whose
# wires broke the path's setup by 214 ps. The hold pass may use only
# HB4xp67 (30 ps at FF), so that a path needs a third as many cells.
set buffers [get_lib_cells {*/BUF* */HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
set_dont_use $buffers
repair_timing_helper -hold -max_buffer_percent 40
unset_dont_use $buffers
detailed_placement
check_placement -verbose
