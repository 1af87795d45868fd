# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M5, which has 19, and the stock value makes the builder buffer too often.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The builder puts macros and clock gates on one tree and delays the
# registers to balance the slices' insertion delay, which took the top's
# registers to 850 ps. The slices get a trunk of their own and the SRAMs a
# point of the register tree, both in cts.tcl, so their clock pins are
# taken off here.
set ::sram_clock_pins {}
set ::slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "sge_slice"} {
    lappend ::slice_clock_pins [$inst getName]
    [$inst findITerm clk] disconnect
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $net ne "NULL"} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 970 "[llength $::slice_clock_pins] slice and [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# SPINE FENCES
# ORFS legalizes the tree within 100 rows, and the builder can put a buffer
# on a slice, more than 100 rows from any row outside the spine fences
# (DPL-0036). The fences are lifted for the tree and restored in cts.tcl.
set ::spine_fences {}
foreach region [[ord::get_db_block] getRegions] {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach group [$region getGroups] {
    set members {}
    foreach inst [$group getInsts] {
      lappend members [$inst getName]
    }
    lappend ::spine_fences [list [$region getName] [$group getName] $boxes $members]
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
utl::info FLW 977 "[llength $::spine_fences] spine fences lifted for the tree"

# CLOCK GATE CLONES
# A gate with 500 registers had a tree of five levels below it, 300 ps
# deep, so its clock pin had to lead the free registers by that much, and
# enables from the shared-memory and link ports could not meet the gate's
# setup that early. Each gate with more than 64 registers is cloned until
# every copy drives at most 64 registers of one area, with the same clock,
# enable and test enable, so that every gated tree is two levels deep.
# A group is also split while it spans more than 50 um. In run 29 one of
# the drain's gated trees reached registers 196 um apart on a single
# BUFx12, and their clock pins saw 163 ps of slew at TT.
proc split_sinks {iterms limit span} {
  if {[llength $iterms] < 2} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend points [list $x $y $iterm]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $limit && $width + $height <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted {}
  foreach point [lsort -integer -index $axis $points] {
    lappend sorted [lindex $point 2]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [split_sinks $sinks 64 [expr {50 * [$block getDbUnitsPerMicron]}]]
  if {[llength $groups] > 1} {
    set sum_x 0
    set sum_y 0
    foreach iterm [lindex $groups 0] {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength [lindex $groups 0]]
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block $gate_master [$gate getName]_clone$index]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated_net getName]_clone$index]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
global_connect
utl::info FLW 984 "$clones clock gate clones added"

# CLOCK REGIONS
# The engine is 656 um wide, and the builder roots one tree at the middle
# of all its sinks. That put the west block's registers, most of the
# engine's, behind 330 um of wire and 640 ps of insertion at SS, and their
# skew at FF missed hold on 3,443 endpoints. The west block and each spine
# lane get a root of their own instead. The lanes are fed from a trunk
# along the spine in cts.tcl, which also lines the regions up.
# Placement spreads much of the west block's logic east along the band, and
# in run 29 the west tree followed it to x = 470 um on nets of up to 209 um
# with one BUFx12 each, which put 130 ps of wire and 270 ps of slew in front
# of some output FIFO registers and left them 100 ps late. A sink in the band
# under a slice now joins that slice's lane region, so the west tree stays
# within the west block.
source $::env(SGE_ROOT)/flow/common/gates.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]
set west_edge [expr {round($::env(SGE_WEST_WIDTH) * $dbu)}]
set slice_pitch [expr {$::env(SGE_SLICE_PITCH) * $dbu}]
set regions [dict create]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[regexp {^u_spine([0-3])/} [$inst getName] -> index]} {
    dict lappend regions lane$index $iterm
  } elseif {$x >= $west_edge} {
    set index [expr {min(3, int(($x - $west_edge) / $slice_pitch))}]
    dict lappend regions lane$index $iterm
  } else {
    dict lappend regions west $iterm
  }
}
set clock_nets {}
dict for {region iterms} $regions {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $iterms] / $dbu}]
  set y [expr {$sum_y / [llength $iterms] / $dbu}]
  set net [clock_buffer clkbuf_${region}_root $x $y $port_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend clock_nets [$net getName]
  utl::info FLW 979 [format "%s: %d clock sinks on a root at (%.1f, %.1f)" $region [llength $iterms] $x $y]
}

# The builder makes trees only on the nets that it is given, so every
# gated net and the test clock are listed too.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set clock_nets [concat $gated_nets $clock_nets [list [[[$block findBTerm tck] getNet] getName]]]

# BUILDER SETTINGS
# ORFS reads CTS_ARGS after this hook. BUFx12 alone gave less insertion
# than the builder's own pick of BUFx24. Leaves span at most 20 um, as in
# the slice, to hold the clock slew at the registers. No long-wire repair:
# the regions are small, and its buffers made the tree's FF delays differ
# from its SS ones.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_max_diameter 20 \
  -sink_clustering_size 24 -buf_list BUFx12_ASAP7_75t_L -clk_nets [join $clock_nets " "]]
