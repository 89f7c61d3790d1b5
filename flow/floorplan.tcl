# MACROS BY BAND
# Each SRAM is found by its master, its band by its name (gen_band[b], escaped in the database) and its bank
# by name order within the band.
set band_pattern {^gen_band\\?\[(\d+)\\?\]\.}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp $band_pattern [$inst getName] -> band]} {
    utl::error FLW 901 "SRAM [$inst getName] has no band index in its name"
  }
  dict lappend bands $band [$inst getName]
}

# ROWS AND COLUMNS
# Band 0 is the top row. Each band's macros sit at the bottom of its row, mirrored (MX) so that their pins,
# all on the bottom edge in the LEF, face up into the band's logic.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $micron}]
set core_y0 [expr {double([$core yMin]) / $micron}]
set core_y1 [expr {double([$core yMax]) / $micron}]
set band_count [dict size $bands]
set band_pitch [expr {($core_y1 - $core_y0) / $band_count}]

set master [[$block findInst [lindex [dict values $bands] 0 0]] getMaster]
set macro_width [expr {double([$master getWidth]) / $micron}]
set macro_height [expr {double([$master getHeight]) / $micron}]
set site 0.48
set column_pitch [expr {ceil(($macro_width + $::env(MACRO_CHANNEL)) / $site) * $site}]
set first_column [expr {$core_x0 + round($::env(WEST_ZONE) / $site) * $site}]

set placed {}
dict for {band names} $bands {
  if {$band >= $band_count || [llength $names] != 3} {
    utl::error FLW 902 "band $band has [llength $names] SRAMs; bands 0 to [expr {$band_count - 1}] need three each"
  }
  set y [expr {$core_y1 - ($band + 1) * $band_pitch}]
  set names [lsort -dictionary $names]
  set last [expr {[llength $names] - 1}]
  for {set column 0} {$column <= $last} {incr column} {
    set name [lindex $names $column]
    set x [expr {$first_column + $column * $column_pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation MX -exact
    [$block findInst $name] setPlacementStatus FIRM
    lappend placed [list $name $x $y $column [expr {$column == $last}]]
  }
}

# KEEP-OUTS
# Hard keep-outs leave room for the pin escapes above each macro and keep cells off its other edges.
# The channels between macros are soft, so that only the buffers of repair can land there.
proc keep_out {block micron x0 y0 x1 y1 {soft 0}} {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]]
  if {$soft} {
    $blockage setSoft
  }
}

set pins $::env(MACRO_HALO_PINS)
set back $::env(MACRO_HALO_BACK)
set side $::env(MACRO_HALO_SIDE)
foreach entry $placed {
  lassign $entry name x y column last
  set x1 [expr {$x + $macro_width}]
  set y1 [expr {$y + $macro_height}]
  keep_out $block $micron [expr {$x - $side}] [expr {max($core_y0, $y - $back)}] [expr {$x1 + $side}] $y
  keep_out $block $micron [expr {$x - $side}] $y1 [expr {$x1 + $side}] [expr {$y1 + $pins}]
  keep_out $block $micron [expr {$x - $side}] $y $x $y1
  keep_out $block $micron $x1 $y [expr {$x1 + $side}] $y1
  if {!$last} {
    keep_out $block $micron [expr {$x1 + $side}] $y [expr {$x + $column_pitch - $side}] $y1 1
  }
}

utl::info FLW 903 "Placed [llength $placed] SRAMs in [dict size $bands] bands, pitch [format %.2f $band_pitch] um"

# BAND ROWS
# With BAND_ROWS set, each band's cells are held to its own row east of the west zone. Placement keeps other
# cells out of even an inclusive region (GPL-0303 once the regions covered whole rows), so the west zone stays
# outside them for the shared logic.
if {$::env(BAND_ROWS)} {
  set band_cells {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $band_pattern [$inst getName] -> band]} {
      dict lappend band_cells $band $inst
    }
  }
  dict for {band members} $band_cells {
    set region [odb::dbRegion_create $block "band_$band"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round(($first_column - $side) * $micron)}] \
      [expr {round(($core_y1 - ($band + 1) * $band_pitch) * $micron)}] \
      [$core xMax] [expr {round(($core_y1 - $band * $band_pitch) * $micron)}]
    set group [odb::dbGroup_create $region "band_$band"]
    foreach inst $members {
      $group addInst $inst
    }
    utl::info FLW 904 "Band $band: [llength $members] cells held to its row"
  }
}

# PINS
# The pin regions follow the macro columns and band rows above.
source [file join [file dirname [info script]] pins.tcl]
