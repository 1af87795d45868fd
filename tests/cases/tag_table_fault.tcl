read_db $::env(SGE_CASE_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FAULTS
# moved puts table 1 back on the south edge, where the earlier floorplan had
# it. flipped mirrors table 0 in place, so that its pins face east.
set fault $::env(SGE_CASE_FAULT)
set name [dict get {moved u_tag/u_table1/u_mem flipped u_tag/u_table0/u_mem} $fault]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  puts "$name not found in $::env(SGE_CASE_SOURCE)"
  exit 1
}

# FIRM macros refuse a new origin or orientation, so the status is lifted
# for the edit and put back. setOrient turns the table about its origin and
# setLocation then puts its lower-left corner back where it was.
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
if {$fault eq "moved"} {
  $inst setLocation $x [expr {round(2.16 * $dbu)}]
} else {
  $inst setOrient MY
  $inst setLocation $x $y
}
$inst setPlacementStatus FIRM

set box [$inst getBBox]
puts [format "%s: %s at (%.3f, %.3f)" $name [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
write_db $::env(SGE_CASE_DB)
