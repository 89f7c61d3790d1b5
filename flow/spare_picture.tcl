set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(LAYOUT_IN)

# WHOLE BLOCK
# Every spare group, highlighted over the placed cells, without wires.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
select -type Inst -name spare_* -highlight 0
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]] -width 1800 \
  $::env(GRID_IMAGE_OUT)

# ONE GROUP
# The group nearest the core's centre, with its cells and tie nets over the lower metals around it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set best ""
set best_distance inf
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_tiehi$} [$inst getName] -> group]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set best $group
  }
}
set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
foreach inst [$block getInsts] {
  if {![string match "spare_${best}_*" [$inst getName]]} continue
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {15 * $micron}]
gui::clear_highlights -1
gui::clear_selections
foreach layer {Metal1 Metal2 Metal3} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible true
select -type Inst -name "spare_${best}_*" -highlight 0
select -type Net -name "spare_${best}_*" -highlight 1
save_image -area [list [expr {double($x0 - $margin) / $micron}] [expr {double($y0 - $margin) / $micron}] \
  [expr {double($x1 + $margin) / $micron}] [expr {double($y1 + $margin) / $micron}]] -width 1800 $::env(GROUP_IMAGE_OUT)
puts "spare group $best"
