set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(LAYOUT_IN)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# USED SPARES
# The group that holds most of the used spares and every pin of the fix's new nets.
set file [open $::env(USED_SPARES)]
set used [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
set counts [dict create]
foreach name $used {
  regexp {^spare_(\d+)_} $name -> group
  dict incr counts $group
}
set group [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]

set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
foreach inst [$block getInsts] {
  if {![string match "spare_${group}_*" [$inst getName]]} continue
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
foreach net [$block getNets] {
  if {![string match $::env(NEW_NETS) [$net getName]]} continue
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [expr {10 * $micron}]

# Cells as outlines, and no wire but the new nets'.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
select -type Inst -name "spare_${group}_*" -highlight 0
foreach name $used {
  select -type Inst -name $name -highlight 1
}
select -type Net -name $::env(NEW_NETS) -highlight 2
save_image -area [list [expr {double($x0 - $margin) / $micron}] [expr {double($y0 - $margin) / $micron}] \
  [expr {double($x1 + $margin) / $micron}] [expr {double($y1 + $margin) / $micron}]] -width 1800 $::env(IMAGE_OUT)
puts "used spare group $group"
