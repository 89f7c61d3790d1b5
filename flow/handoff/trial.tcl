set platform $::env(PLATFORM_DIR)
set work $::env(TRIAL_DIR)
set margin $::env(TRIAL_MARGIN)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(TRIAL_LEF)

# TOP LEVEL
# One port of the same name for every signal pin of the abstract, buses kept whole.
set master [[ord::get_db] findMaster dre]
if {$master eq "NULL"} {
  error "$::env(TRIAL_LEF) holds no macro dre"
}
set ranges {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  set index ""
  regexp {^(\w+)\[(\d+)\]$} $name -> name index
  if {![dict exists $ranges $name]} {
    dict set ranges $name [list $direction $index $index]
  } elseif {$index ne ""} {
    lassign [dict get $ranges $name] direction low high
    dict set ranges $name [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
  }
}
set verilog $work/dre_trial.v
set file [open $verilog w]
puts $file "module dre_trial ([join [dict keys $ranges] {, }]);"
dict for {name range} $ranges {
  lassign $range direction low high
  puts $file [expr {$low eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
}
puts $file "  dre block ([join [lmap name [dict keys $ranges] {string cat . $name ( $name )}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $verilog
link_design dre_trial

# FLOORPLAN
# The die is the block and its margin on every side. Rows are not needed, since the top holds no cells.
set block_width [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site CoreSite
foreach row [[ord::get_db_block] getRows] {
  odb::dbRow_destroy $row
}
source flow/tracks.tcl
place_inst -name block -origin "$margin $margin" -orientation R0 -status FIRM

# SUPPLY GRID
# TopMetal2 straps across the die, VSS 32.50 um and VDD 70.30 um above the block's origin and every 75.6 um,
# as the integration notes require. pdngen takes the offset to the centre of the lowest strap of either net, and
# drops the straps that cross no TopMetal1 strap of their own net (VDD below and above the block).
add_global_connection -net VDD -inst_pattern {^block$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^block$} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set pitch 75.6
set vss_offset [expr {fmod($margin + 32.50, $pitch)}]
set vdd_offset [expr {fmod($margin + 70.30, $pitch)}]
set first [expr {$vdd_offset < $vss_offset ? "POWER" : "GROUND"}]
define_pdn_grid -name chip -voltage_domains CORE -pins TopMetal2 -starts_with $first
add_pdn_stripe -grid chip -layer TopMetal2 -width 2.2 -pitch $pitch -offset [expr {min($vdd_offset, $vss_offset)}] \
  -extend_to_boundary
define_pdn_grid -name block -macro -instances {^block$} -grid_over_boundary
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# PINS
# Each die pin faces its block pin across the margin, on the same layer and of the same size.
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set x_low [ord::dbu_to_microns [$shape xMin]]
  set x_high [ord::dbu_to_microns [$shape xMax]]
  set y_low [ord::dbu_to_microns [$shape yMin]]
  set y_high [ord::dbu_to_microns [$shape yMax]]
  set width [expr {$x_high - $x_low}]
  set height [expr {$y_high - $y_low}]
  set x [expr {$margin + ($x_low + $x_high) / 2}]
  set y [expr {$margin + ($y_low + $y_high) / 2}]
  if {$y_low == 0} {
    set y [expr {$height / 2}]
  } elseif {$y_high == $block_height} {
    set y [expr {$die_height - $height / 2}]
  } elseif {$x_low == 0} {
    set x [expr {$width / 2}]
  } elseif {$x_high == $block_width} {
    set x [expr {$die_width - $width / 2}]
  } else {
    error "pin [$mterm getName] is not on the block's edge"
  }
  place_pin -pin_name [$mterm getName] -layer [[$shape getTechLayer] getName] -location "$x $y" \
    -pin_size "$width $height"
}

# ROUTING
# A router that stops on an error still leaves the design written, so that the checks can tell what was
# reached.
set_routing_layers -signal Metal2-TopMetal1
global_route
if {[catch {detailed_route -output_drc $work/route_drc.rpt} message]} {
  puts "detailed_route stopped: $message"
}

write_db $work/dre_trial.odb
write_def $work/dre_trial.def

# RULES
# The whole top against the rules, supply straps and vias included.
drt::check_drc -output_file $work/drc.rpt
