# SPINE FENCES
# Each spine lane is held in a strip of 24 rows right below its own slice,
# so that its registers sit next to the slice pins. A lane has about 850
# cells of 175 um2, so the strip is filled to about a fifth. The rest of
# the band stays open to other cells, because the legalizer keeps cells
# that belong to no group out of every region. With the upper half of the
# band fenced, run 18 packed the west block's overflow into the lower half
# at up to 79%, and detailed routing left 14,000 violations there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sge_slice" && [regexp {^u_slice([0-3])$} [$inst getName] -> index]} {
    set box [$inst getBBox]
    set region [odb::dbRegion_create $block spine$index]
    $region setRegionType INCLUSIVE
    set floor [expr {[$box yMin] - 24 * round(0.27 * $dbu)}]
    odb::dbBox_create $region [$box xMin] $floor [$box xMax] [$box yMin]
    set group [odb::dbGroup_create $region spine$index]
    set members 0
    foreach cell [$block getInsts] {
      if {[string match "u_spine$index/*" [$cell getName]]} {
        $group addInst $cell
        incr members
      }
    }
    puts "fence spine$index: $members cells"
  }
}
