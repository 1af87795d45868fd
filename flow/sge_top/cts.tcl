set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]
set regions {west lane0 lane1 lane2 lane3}
proc region_root {region} {
  return [[ord::get_db_block] findNet clknet_clkbuf_${region}_root]
}


# Every register below a net, through its clock gates.
proc region_flops {net} {
  lassign [clock_loads $net] flops gates buffers
  foreach gate $gates {
    lappend flops {*}[region_flops [[$gate findITerm GCLK] getNet]]
  }
  return $flops
}

# A chain of count buffers ahead of the clock input of inst (A of a
# buffer, CLK of a gate). The first buffer of the chain is returned, or
# inst itself if there is none.
proc pad_clock {inst count {pin A}} {
  if {$count <= 0} {
    return $inst
  }
  set input [$inst findITerm $pin]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  regsub -all {[^A-Za-z0-9]} [$inst getName] _ stem
  set index 0
  while {[[ord::get_db_block] findInst ${stem}_pad_$index] ne "NULL"} {
    incr index
  }
  for {set k 0} {$k < $count} {incr k} {
    set net [clock_buffer ${stem}_pad_[expr {$index + $k}] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu) + 0.27 * ($k + 1)}] $net]
  }
  $input disconnect
  $input connect $net
  return [[ord::get_db_block] findInst ${stem}_pad_$index]
}

# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own beside its clock pins, fed from the
# net two levels above the nearest leaf of the west block's free tree. The
# macro is then clocked about one level ahead of the registers around it,
# which gives its pins their 50 ps of hold with few buffers, without
# loading a leaf's input.
lassign [clock_loads [region_root west]] west_flops west_gates west_buffers
set leaves {}
foreach buffer $west_buffers {
  if {[string match clkbuf_leaf_* [$buffer getName]]} {
    lappend leaves $buffer
  }
}
set srams [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend srams $inst_name $pin_name
}
dict for {inst_name pin_names} $srams {
  set inst [$block findInst $inst_name]
  set sum_x 0
  set sum_y 0
  foreach pin_name $pin_names {
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pin_names]}]
  set y [expr {$sum_y / [llength $pin_names]}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 971 "no leaf buffer of the west tree for $inst_name"
  }
  set feed [[$best findITerm A] getNet]
  set driver [[$feed getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set feed [[$driver findITerm A] getNet]
  }
  regsub -all {[^A-Za-z0-9]} $inst_name _ stem
  set net [clock_buffer clkbuf_sram_$stem [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $feed]
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  utl::info FLW 972 [format "%s on its own buffer, fed from %s (leaf %s %.1f um away)" $inst_name \
    [$feed getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# SPINE TRUNK
# BUFx24 repeaters run from the clk port east along the lower half of the
# spine band, at most 140 um apart (at 64 um their own delay made up most
# of the trunk's). Under each slice, a branch buffer feeds the slice's clk
# pin through a tap and the root of its spine lane, so that the two share
# the trunk and the branch's padding. The port drives the first repeater
# alone, since the port's driver is weak, and the west block's root hangs
# on that repeater through a repeater of its own halfway to the root.
set port_box [[$block findBTerm clk] getBBox]
set x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set trunk_y 18.0
set trunk [clock_buffer clkbuf_trunk_0 [expr {$x + 2.0}] 2.0 $port_net BUFx24_ASAP7_75t_L]
set west_root [$block findInst clkbuf_west_root]
lassign [$west_root getLocation] root_x root_y
set west_feed [clock_buffer clkbuf_west_feed [expr {($x + 2.0 + $root_x / double($dbu)) / 2}] \
  [expr {(2.0 + $root_y / double($dbu)) / 2}] $trunk BUFx24_ASAP7_75t_L]
set west_input [$west_root findITerm A]
$west_input disconnect
$west_input connect $west_feed
set stage 0
set taps {}
foreach name [lsort $::slice_clock_pins] {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set steps [expr {int(ceil(($pin_x - $x) / 140.0))}]
  set step [expr {($pin_x - $x) / $steps}]
  for {set k 1} {$k <= $steps} {incr k} {
    set trunk [clock_buffer clkbuf_trunk_[incr stage] [expr {$x + $k * $step}] $trunk_y $trunk BUFx24_ASAP7_75t_L]
  }
  set x $pin_x
  regexp {u_slice([0-3])} $name -> index
  set branch [clock_buffer clkbuf_branch$index $pin_x [expr {$trunk_y + 1.0}] $trunk]
  set tap [clock_buffer clkbuf_slice${index}_tap $pin_x [expr {$trunk_y + 2.0}] $branch]
  $iterm connect $tap
  lappend taps [list $index $iterm [$block findInst clkbuf_slice${index}_tap] $stage]
  set lane_input [[$block findInst clkbuf_lane${index}_root] findITerm A]
  $lane_input disconnect
  $lane_input connect $branch
}
global_connect

# TEST CLOCK FEED
# The builder roots the tck tree at the middle of its sinks, and the fail
# bits of the spine lanes spread those along the engine, so the port's wire
# ran 400 um to the root and reached it with 845 ps of slew (run 27).
# Repeaters at most 100 um apart now carry tck from its port to the root.
set tck_port [$block findBTerm tck]
set tck_net [$tck_port getNet]
set tck_loads {}
set sum_x 0
set sum_y 0
foreach iterm [$tck_net getITerms] {
  lassign [$iterm getAvgXY] found load_x load_y
  incr sum_x $load_x
  incr sum_y $load_y
  lappend tck_loads $iterm
}
set port_box [$tck_port getBBox]
set from_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set from_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set to_x [expr {$sum_x / double([llength $tck_loads]) / $dbu}]
set to_y [expr {$sum_y / double([llength $tck_loads]) / $dbu}]
set steps [expr {max(1, int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / 100.0)))}]
set feed [clock_buffer clkbuf_tck_feed_0 [expr {$from_x + 2.0}] [expr {$from_y + 2.0}] $tck_net]
for {set k 1} {$k < $steps} {incr k} {
  set feed [clock_buffer clkbuf_tck_feed_$k [expr {$from_x + ($to_x - $from_x) * $k / $steps}] \
    [expr {$from_y + 2.0 + ($to_y - $from_y - 2.0) * $k / $steps}] $feed]
}
foreach iterm $tck_loads {
  $iterm disconnect
  $iterm connect $feed
}
utl::info FLW 986 [format "tck fed through %d repeaters to %d loads around (%.1f, %.1f)" \
  $steps [llength $tck_loads] $to_x $to_y]
global_connect

# CLOCK GATES
# The builder puts a region's gates on a tree of their own, and each gate
# drives a tree below it, so gated registers came out 20 to 145 ps after
# the free ones. Moving gates to earlier points of the tree loaded those
# points and missed its aim by up to 100 ps. Instead, every gate's clock
# pin and the free registers' branch are padded until all of a region's
# registers meet its latest gated group. A buffer gives less than the
# 25 ps step where it drives a single gate, so on run 37 whole gated groups
# were left 20 ps early: a second pass measures again and pads what is
# still half a step or more behind.
proc pad_count {lag} {
  return [expr {max(0, int(round($lag / 25.0)))}]
}

proc pad_region_gates {region} {
  set root_net [region_root $region]
  for {set pass 1} {$pass <= 2} {incr pass} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    lassign [clock_loads $root_net] free_flops gates buffers
    set free_mean [mean_arrival $free_flops]
    set lags [dict create]
    foreach gate $gates {
      set gated [lindex [clock_loads [[$gate findITerm GCLK] getNet]] 0]
      dict set lags $gate [expr {[mean_arrival $gated] - $free_mean}]
    }
    set target [tcl::mathfunc::max 0.0 {*}[dict values $lags]]

    foreach iterm [$root_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [clock_loads [[$inst findITerm Y] getNet]] flops branch_gates branch_buffers
      if {[llength $flops] && ![llength $branch_gates]} {
        pad_clock $inst [pad_count $target]
      } elseif {[llength $flops] && $pass == 1} {
        utl::warn FLW 985 "[$inst getName] feeds free registers and gates, left unpadded"
      }
    }
    dict for {gate lag} $lags {
      pad_clock $gate [pad_count [expr {$target - $lag}]] CLK
    }
    utl::info FLW 978 [format "%s, pass %d: %d gates, gated registers up to %.1f ps after the free ones" \
      $region $pass [llength $gates] $target]
  }
}

set ::clock_tree_built 1
source $::env(SGE_BUILD)/$::env(DESIGN_NAME)/flow.sdc
foreach region $regions {
  pad_region_gates $region
}
set entries [dict create]
foreach region $regions {
  dict set entries $region [$block findInst clkbuf_${region}_root]
}

# REGION ALIGNMENT
# A slice's registers count at its pin plus its own insertion delay (its
# Liberty clock tree path). Under each slice, the lane or the slice tap is
# padded first until the slice's registers stand the lean below after the
# lane's, and then each branch and the west block until every region meets
# the latest one. Padding is BUFx12 of
# about 25 ps each at SS, in two passes.
set views $::env(SGE_BUILD)/sge_slice/views/sge_slice_slow.lib
set channel [open $views]
if {![regexp {max_clock_tree_path\s*;.*?cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} [read $channel] -> insertion]} {
  utl::error FLW 973 "no max_clock_tree_path in $views"
}
close $channel

# OFFSETS FROM THE EXTRACTED WIRES
# Each region's arrival here is offset by what a finished top's extraction
# added to this stage's estimate (clock_offsets.tcl, written by make
# sge_top-clock-offsets from run 43). Up to run 43 this stage counted each
# trunk wire that a lane's clock crosses 12 ps late, as run 37's extraction
# had shown with its grid and placement. Run 43's did not follow the wires:
# the trunk's second and third wires came out 12 and 15 ps slower than
# estimated, the one before slice 3 9 ps faster, and the west block
# 13.5 ps early. Lane 3 and slice 3, counted 60 ps late, stood 28 and
# 38 ps before the ports' reference register at sign-off.
source $::env(SGE_ROOT)/flow/sge_top/clock_offsets.tcl

# SLICE LEAN
# A slice's pass-through inputs come from the engine's north edge, with
# 400 ps of budget from the ports' reference register, the view's 220 ps of
# setup, and no reconvergence credit on the shared trunk. On run 43 they met
# by 4.7 to 11.2 ps at slices 0 to 2, whose registers stood 1 to 10 ps
# after that register, and missed by 29.6 ps at slice 3, 38 ps before it.
# The slices' outputs kept at least 409 ps of setup there, and their inputs
# at least 16 ps of hold at FF. Each slice's registers therefore aim 10 ps
# after its lane's.
set ::slice_lean 10.0

proc region_arrivals {regions taps insertion} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach region $regions {
    dict set arrivals $region [expr {[mean_arrival [region_flops [region_root $region]]] \
      + [dict get $::clock_offsets $region]}]
  }
  foreach entry $taps {
    lassign $entry index
    dict set arrivals slice$index [expr {[get_property [get_pins u_slice$index/clk] arrival_max_rise] \
      + $insertion + [dict get $::clock_offsets slice$index]}]
  }
  return $arrivals
}

set tap_entries [dict create]
foreach entry $taps {
  lassign $entry index iterm tap
  dict set tap_entries $index $tap
}
for {set pass 1} {$pass <= 2} {incr pass} {
  set arrivals [region_arrivals $regions $taps $insertion]
  foreach entry $taps {
    lassign $entry index iterm tap
    set after [expr {[dict get $arrivals slice$index] - [dict get $arrivals lane$index]}]
    set lead [expr {$after - $::slice_lean}]
    dict set entries lane$index [pad_clock [dict get $entries lane$index] [pad_count $lead]]
    dict set tap_entries $index [pad_clock [dict get $tap_entries $index] [pad_count [expr {-$lead}]]]
    utl::info FLW 974 [format "pass %d: slice %d registers %.1f ps after lane %d, aim %.1f" \
      $pass $index $after $index $::slice_lean]
  }

  set arrivals [region_arrivals $regions $taps $insertion]
  set latest [dict create west [dict get $arrivals west]]
  foreach entry $taps {
    lassign $entry index iterm tap
    dict set latest branch$index [expr {max([dict get $arrivals slice$index] - $::slice_lean, \
      [dict get $arrivals lane$index])}]
  }
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  dict for {key arrival} $latest {
    set count [pad_count [expr {$target - $arrival}]]
    if {$key eq "west"} {
      dict set entries west [pad_clock [dict get $entries west] $count]
    } else {
      pad_clock [$block findInst clkbuf_$key] $count
    }
    utl::info FLW 974 [format "pass %d: %s at %.1f ps against %.1f ps" $pass $key $arrival $target]
  }
}
global_connect
set arrivals [region_arrivals $regions $taps $insertion]
dict for {key arrival} $arrivals {
  utl::info FLW 975 [format "%s registers at %.1f ps" $key $arrival]
}
foreach region $regions {
  lassign [clock_loads [region_root $region]] flops gates buffers
  set free [mean_arrival $flops]
  foreach gate $gates {
    set lag [expr {[mean_arrival [lindex [clock_loads [[$gate findITerm GCLK] getNet]] 0]] - $free}]
    utl::info FLW 983 [format "%s: gated registers %.1f ps from the free mean" [$gate getName] $lag]
  }
}

# TCK LEAVES AND OUTPUT PORT BUFFERS (cells.tcl)
# Run 32's ECO made these two repairs on the routed database, and its
# detailed routing did not converge. Made here, before the repair below,
# they reach global and detailed routing with the rest of the design.
source $::env(SGE_ROOT)/flow/sge_top/cells.tcl
split_far_tck_leaves 40
size_far_port_buffers 60

# POST-TREE REPAIR
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again before repair. ORFS has unset
# SDC_FILE by now. The cap on added buffers is raised, since with BUFx2
# alone the hold repair stopped at the stock cap (RSZ-0060 after 10,777).
# Setup repair clones no gates: in run 30 a clone came out as a hold cell
# driving 24 loads at 434 ps of slew, 177 ps over the period.
source $::env(SGE_BUILD)/$::env(DESIGN_NAME)/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup -max_buffer_percent 40 -skip_gate_cloning

# HOLD DELAY CELLS
# Every input port's hold carries 5% of derating on each side of the
# whole tree, since OpenSTA gives a port's reference pin no reconvergence
# credit. Repair chose BUFx2 of about 12 ps at FF, five or six to a port,
# and run 18 packed 2,870 of them at 91% beside the completion pins, where
# detailed routing left 13,000 violations. The hold pass may use only
# HB4xp67 (30 ps at FF), so that each port needs two or three.
set hold_cells [get_lib_cells */HB4xp67_ASAP7_75t_L]
set buffers [get_lib_cells */BUF*]
unset_dont_use $hold_cells
set_dont_use $buffers
repair_timing_helper -hold -max_buffer_percent 40
unset_dont_use $buffers
set_dont_use $hold_cells

# SPINE FENCES
foreach fence $::spine_fences {
  lassign $fence region_name group_name boxes members
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $group_name]
  foreach member $members {
    set inst [$block findInst $member]
    if {$inst ne "NULL"} {
      $group addInst $inst
    }
  }
}

# LEGALIZATION
# Run 23's detailed routing stalled at 55 violations, 108 of the 111 left
# after its tenth pass in 12 x 20 um at the east end of the completion
# pins, where the hold cells and input registers sat at 71 to 76%. The
# legalizer keeps a site free on each side of every cell, which the top's
# quarter fill can afford. Set for the placement stage, the same padding
# failed the improver's own check (DPL-0033), so it is set here alone.
# Tree and repair buffers that land on a slice can be more than 100 rows
# from a free row outside the spine fences.
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {1000 300}
set_placement_padding -global -left 0 -right 0
check_placement -verbose
