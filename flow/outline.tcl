# MEASURED AREA
# Registers are counted at the size of their scan twin, since the swap follows the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $::env(SCAN_FLOP)]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]

set cell_area 0
set macro_area 0
set macros 0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[string match sg13g2_dfrbp_* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr registers
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set micron [$block getDbUnitsPerMicron]
set cell_area [expr {double($cell_area) / $micron / $micron}]
set macro_area [expr {double($macro_area) / $micron / $micron}]

# CORE AND DIE
# The core height is a whole number of band rows, each a whole number of cell rows. A band has three SRAMs.
set site_width 0.48
set row_height 3.78
set bands [expr {$macros / 3}]
set core_area [expr {($cell_area + $macro_area) / $::env(OUTLINE_UTILIZATION)}]
set band_pitch [expr {round(sqrt($core_area / $::env(OUTLINE_ASPECT)) / $bands / $row_height) * $row_height}]
set core_height [expr {$bands * $band_pitch}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# Since RTL freeze the core is fixed, and the derivation above only reports what the netlist would ask for.
if {[info exists ::env(OUTLINE_CORE)] && $::env(OUTLINE_CORE) ne ""} {
  utl::info FLW 905 "Derived core [format {%.2f x %.2f} $core_width $core_height] um, frozen core $::env(OUTLINE_CORE) um"
  lassign $::env(OUTLINE_CORE) core_width core_height
  set band_pitch [expr {$core_height / $bands}]
}

set margin_x $::env(OUTLINE_MARGIN_X)
set margin_y $::env(OUTLINE_MARGIN_Y)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# REPORT
set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach {label value} [list \
    bands $bands \
    registers $registers \
    scan_cell_area_um2 [format %.0f $cell_area] \
    macro_area_um2 [format %.0f $macro_area] \
    core_width_um [format %.2f $core_width] \
    core_height_um [format %.2f $core_height] \
    band_pitch_um [format %.2f $band_pitch] \
    die_width_um [format %.2f $die_width] \
    die_height_um [format %.2f $die_height] \
    die_area_mm2 [format %.3f [expr {$die_width * $die_height / 1e6}]] \
    utilization [format %.3f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]] {
  puts $report "$label $value"
  puts "Outline: $label $value"
}
close $report
