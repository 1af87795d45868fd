# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis (PSM-0021); these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CORE GRID
# Bumps stand on a 50 um grid, in columns that alternate between VDD and
# VSS. Each column lands on a group of M9 straps of its net, so each net has
# a group every 100 um. M8 is the only layer that carries current across,
# up to 50 um from a column of the same net. It is filled to 67%, with
# 2.0 um straps alternating between the nets every 3.0 um, the deck's
# widest M8 at its 1.0 um spacing for wide straps. Above 1.805 um every via
# to M8 needs two cuts, which pdngen's arrays have. M5 to M7 feed the top's
# own cells in the west block, the spine band and the port buffer strip.
# The straps are offset so that the strip holds a VSS strap alone, because
# a VDD strap there would have no M7 below it to land on (PDN-0179). The M9
# straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.5

# The deck allows M9 no wider than 2 um, so each bump column lands on six
# 1.6 um straps at a pitch of 3.3 um, 18.1 um across and centred under the
# column. pdngen drops straps that another stripe command puts this close,
# so each group is one command. The columns span the die and are centred on
# it, so each net has a column within about 53 um of either edge (86 um of
# cantilever on VDD in run 29). The groups of the end columns would cross
# the die edge, and keep only their straps that lie wholly inside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set bump_pitch 50.0
set columns [expr {int($die_width / $bump_pitch) + 1}]
set first [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
for {set column 0} {$column < $columns} {incr column} {
  set centre [expr {$first + $column * $bump_pitch}]
  set straps {}
  for {set strap 0} {$strap < 6} {incr strap} {
    set x [expr {$centre + ($strap - 2.5) * 3.3}]
    if {$x - 0.8 >= 0.0 && $x + 0.8 <= $die_width} {
      lappend straps $x
    }
  }
  add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 3.3 -number_of_straps [llength $straps] \
    -nets [expr {$column % 2 ? "VDD" : "VSS"}] -offset [expr {[lindex $straps 0] - $core_x}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between stacked straps stand too close for the deck at the default
# cut pitch on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# The slices' M6 straps are their supply pins. M7 straps at twice the core
# density cross each slice and drop onto them; the current is highest in
# the bank row.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells sge_slice -orient {R0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8}

# SRAMS
# Their supplies are M4 straps, which the core grid's M5 straps cross.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_64x256} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
