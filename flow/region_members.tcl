# REGION MEMBERS
# Buffers and gates that repair and scan stitching add belong to no group, and legalization would push them
# out of the band rows. Each joins the group of the row it was placed in.
set block [ord::get_db_block]
set rows {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend rows [list [lindex [$region getGroups] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  foreach row $rows {
    lassign $row group x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
utl::info FLW 930 "$joined added cells joined the group of their band row"
