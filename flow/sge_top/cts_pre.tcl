# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M5, which has 19, and the stock value makes the builder buffer too often.
set_wire_rc -clock -layer M5

# BUILDER SETTINGS
# ORFS reads CTS_ARGS after this hook. BUFx12 alone gave less insertion
# than the builder's own pick of BUFx24. Leaves span at most 20 um, as in
# the slice, to hold the clock slew at the registers.
set ::env(CTS_ARGS) "-sink_clustering_enable -sink_clustering_max_diameter 20 -sink_clustering_size 24 -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L"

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
