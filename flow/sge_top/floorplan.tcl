source $::env(SGE_ROOT)/flow/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc place_inst {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%s: x %.3f y %.3f %s" [$inst getName] $x $y $orient]
}

proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [string map {\\ {}} [$inst getName]] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

# SLICES
# One row east of the west block, right below the port buffer strip of 12
# rows along the north edge (sized with DIE_AREA). A slice origin is a
# multiple of 1.728 um in x and 8.64 um in y, which keeps its cell rows
# (0.054 x 0.27 um) and its M1 to M7 tracks on the top's grid.
set strip_height [expr {12 * 0.27}]
set west_width $::env(SGE_WEST_WIDTH)
set slice_pitch $::env(SGE_SLICE_PITCH)
set slices [insts_of sge_slice]
if {[llength $slices] != 4} {
  utl::error FLW 940 "expected 4 sge_slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0 1] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set spine_height [expr {$height - $strip_height - $slice_height}]
if {abs($spine_height / 8.64 - round($spine_height / 8.64)) > 1e-6} {
  utl::error FLW 942 [format "slice row at %.3f um is off the 8.64 um grid" $spine_height]
}
set slice_x {}
foreach entry $slices {
  lassign $entry name inst
  regexp {u_slice([0-3])} $name -> index
  set x [expr {$west_width + $index * $slice_pitch}]
  place_inst $inst $x $spine_height R0
  lappend slice_x $x
}
set channel [expr {$slice_pitch - $slice_width}]
puts [format "spine band %.2f um, channels %.3f um, buffer strip %.2f um" $spine_height $channel $strip_height]

# SRAMS
# The descriptor queue sits in the north-west corner, mirrored so that its
# pins face the command logic to its east. The two tag tables stand side by
# side at the east end of the west block, pins facing west towards the
# completion pins, just above the spine band. On the south edge they walled
# off the band's lower layers, and the 512 request data nets from the output
# FIFO to their pins squeezed over them on M6, the worst overflow of run
# 16's global route. Origins are multiples of 2.16 um in y to keep the
# M4 pins on tracks.
set queue [insts_of fakeram7_64x256]
set tables [insts_of fakeregfile_128x64]
if {[llength $queue] != 1 || [llength $tables] != 2} {
  utl::error FLW 941 "expected one fakeram7_64x256 and two fakeregfile_128x64 at the top"
}
set queue_inst [lindex $queue 0 1]
set queue_height [expr {[[$queue_inst getMaster] getHeight] / double($dbu)}]
place_inst $queue_inst 2.16 [expr {floor(($height - $queue_height - 0.5) / 2.16) * 2.16}] MY

set table_width [expr {[[[lindex $tables 0 1] getMaster] getWidth] / double($dbu)}]
set table_x [expr {$west_width - 2 * ($table_width + 4.32) - 4.32}]
foreach entry $tables {
  lassign $entry name inst
  set table_x [expr {round($table_x / 0.054) * 0.054}]
  place_inst $inst $table_x [expr {ceil(($spine_height + 2.16) / 2.16) * 2.16}] R0
  set table_x [expr {$table_x + $table_width + 4.32}]
}

# PINS
# The pass-through bus enters on the north edge above each slice and
# leaves below it, on the same M5 tracks as the slice's own pt_in and
# pt_out pins. Every other pin is on the south edge of the west block and
# the spine's west end, which runs under u_slice0 up to its pass-through
# band. The clock enters at the west end, where the spine's trunk starts.
set slice0 [lindex $slices 0 1]
foreach entry $slices {
  lassign $entry name inst
  regexp {u_slice([0-3])} $name -> index
  lassign [$inst getLocation] origin_x origin_y
  for {set bit 0} {$bit < 128} {incr bit} {
    set top_bit [expr {128 * $index + $bit}]
    foreach {slice_pin top_port side} [list pt_in\[$bit\] pt_in\[$top_bit\] north pt_out\[$bit\] pt_out\[$top_bit\] south] {
      set box [[[$inst getMaster] findMTerm $slice_pin] getBBox]
      set x [expr {($origin_x + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}]
      place_ports_on_edge [list $top_port] $side [expr {$x - 0.05}] [expr {$x + 0.05}] M5
    }
  }
}

# Chain 2k + j starts in chain j of u_slice<k>, which the RTL feeds
# straight from scan_in[2k + j]. The ports of slices 1 to 3 sit below their
# slice's scan inputs, at its east end. From the west block the wire to
# u_slice3 ran about 650 um along the south edge, and its repeater at
# x = 270 um read 326.8 ps of slew on run 38, over the limit at every
# corner.
foreach entry $slices {
  lassign $entry name inst
  regexp {u_slice([0-3])} $name -> index
  if {$index == 0} {
    continue
  }
  lassign [$inst getLocation] origin_x origin_y
  for {set chain 0} {$chain < 2} {incr chain} {
    set box [[[$inst getMaster] findMTerm scan_in\[$chain\]] getBBox]
    set x [expr {($origin_x + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}]
    place_ports_on_edge [list scan_in\[[expr {2 * $index + $chain}]\]] south [expr {$x - 0.05}] [expr {$x + 0.05}] M5
  }
}

set band_from $width
set band_to 0
lassign [$slice0 getLocation] slice0_x slice0_y
for {set bit 0} {$bit < 128} {incr bit} {
  set box [[[$slice0 getMaster] findMTerm pt_out\[$bit\]] getBBox]
  set band_from [expr {min($band_from, ($slice0_x + [$box xMin]) / double($dbu))}]
  set band_to [expr {max($band_to, ($slice0_x + [$box xMax]) / double($dbu))}]
}

# The west block's pins are dense, so they alternate between M5 and M7.
set west_pins [ports_in_order {clk rst_n tck trst_n tms tdi tdo scan_en test_mode scan_in[0] scan_in[1] scan_out*
  cmd_valid cmd_ready cmd_data* sts_valid sts_ready sts_data*
  lnk_req_valid lnk_req_hdr* lnk_req_data* lnk_req_credit lnk_flush_req lnk_flush_done
  lnk_cpl_valid lnk_cpl_tag* lnk_cpl_data*}]
place_ports_on_edge $west_pins south 1.0 [expr {$west_width - 0.5}] {M5 M7}

set memory_pins [ports_in_order {smem_valid smem_ready smem_addr* smem_data*}]
set west_part [expr {$band_from - 1.0 - ($west_width + 0.5)}]
set east_part [expr {($slice0_x / double($dbu) + $slice_width - 0.5) - ($band_to + 1.0)}]
set split [expr {round([llength $memory_pins] * $west_part / ($west_part + $east_part))}]
place_ports_on_edge [lrange $memory_pins 0 [expr {$split - 1}]] south [expr {$west_width + 0.5}] [expr {$band_from - 1.0}] {M5 M7}
place_ports_on_edge [lrange $memory_pins $split end] south [expr {$band_to + 1.0}] \
  [expr {$slice0_x / double($dbu) + $slice_width - 0.5}] {M5 M7}
