# SPARE CELL GROUPS
# Groups of spare cells stand on a square grid over the standard-cell rows, clear of the SRAM keep-outs, the
# channels between macros and the pass-through corridor. Every spare is FIXED. The combinational spares, their
# tie cells and tie nets are kept from repair here; the spare flip-flops only once the tree has reached them.
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# GROUP CONTENTS
# Cells in their order along the row: name, master, and the tie net of each input. The spare flip-flop's clock is
# left open until the domains are known after global placement, and its scan pins join the chains.
set group_cells {
  tiehi    sg13g2_tiehi     {}
  tielo_0  sg13g2_tielo     {}
  nand2    sg13g2_nand2_1   {A low_0 B low_0}
  nor2     sg13g2_nor2_1    {A low_0 B low_0}
  xnor2    sg13g2_xnor2_1   {A low_0 B low_0}
  diode_0  sg13g2_antennanp {A low_0}
  tielo_1  sg13g2_tielo     {}
  aoi21    sg13g2_a21oi_1   {A1 low_1 A2 low_1 B1 low_1}
  oai21    sg13g2_o21ai_1   {A1 low_1 A2 low_1 B1 low_1}
  diode_1  sg13g2_antennanp {A low_1}
  tielo_2  sg13g2_tielo     {}
  mux2     sg13g2_mux2_1    {A0 low_2 A1 low_2 S low_2}
  inv_0    sg13g2_inv_1     {A low_2}
  inv_1    sg13g2_inv_1     {A low_2}
  buf      sg13g2_buf_4     {A low_2}
  flop     sg13g2_sdfrbp_1  {D low_2 RESET_B high}
}
set tie_drivers {tiehi {high L_HI} tielo_0 {low_0 L_LO} tielo_1 {low_1 L_LO} tielo_2 {low_2 L_LO}}

set group_width 0
set group_area 0.0
foreach {name master_name connections} $group_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 950 "spare cell master $master_name is not in the library"
  }
  incr group_width [$master getWidth]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# BUDGET
# The groups take SPARE_AREA_PCT of the standard-cell area of the netlist as it stands before placement.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set budget [expr {$cell_area * $::env(SPARE_AREA_PCT) / 100.0}]
set wanted [expr {int($budget / $group_area)}]

# EXCLUDED AREAS
# Macros, every placement blockage (the hard keep-outs and the soft channels) and the pass-through corridor, which
# spans the core's height between its own pins on the North and South edges.
set excluded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend excluded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend excluded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set corridor_x0 [$core xMax]
set corridor_x1 [$core xMin]
foreach bterm [$block getBTerms] {
  if {![regexp {^pt_(in|out)\[} [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set corridor_x0 [expr {min($corridor_x0, [$box xMin])}]
    set corridor_x1 [expr {max($corridor_x1, [$box xMax])}]
  }
}
if {$corridor_x1 <= $corridor_x0} {
  utl::error FLW 951 "no pass-through pins found to bound the corridor"
}
lappend excluded [list [$core xMin] [$core yMin] $corridor_x1 [$core yMax]]

proc overlaps_any {x0 y0 x1 y1 rects} {
  foreach rect $rects {
    lassign $rect rx0 ry0 rx1 ry1
    if {$x0 < $rx1 && $rx0 < $x1 && $y0 < $ry1 && $ry0 < $y1} {
      return 1
    }
  }
  return 0
}

# Row spans that lie clear of every excluded area, and their total area.
set spans {}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set cuts [list [$box xMin] [$box xMax]]
  foreach rect $excluded {
    lassign $rect rx0 ry0 rx1 ry1
    if {$ry0 < $y1 && $y0 < $ry1 && $rx0 < [$box xMax] && [$box xMin] < $rx1} {
      lappend cuts [list $rx0 $rx1]
    }
  }
  set free [list [list [$box xMin] [$box xMax]]]
  foreach cut [lrange $cuts 2 end] {
    lassign $cut cx0 cx1
    set next {}
    foreach piece $free {
      lassign $piece px0 px1
      if {$cx1 <= $px0 || $cx0 >= $px1} {
        lappend next $piece
        continue
      }
      if {$cx0 > $px0} { lappend next [list $px0 $cx0] }
      if {$cx1 < $px1} { lappend next [list $cx1 $px1] }
    }
    set free $next
  }
  foreach piece $free {
    lassign $piece px0 px1
    lappend spans [list $row $y0 $px0 $px1]
    set free_area [expr {$free_area + double($px1 - $px0) * ($y1 - $y0) / $micron / $micron}]
  }
}

# GRID
# Each point of a square grid over the core takes the nearest place on a free row span where the whole group fits,
# on the site grid, unless a group already stands within half a pitch of that place. Points over a macro so move
# to the zones and strips beside it, and the edges of the core keep their groups. The pitch starts from the free
# area shared out between the wanted groups, and is then the largest at which that many groups still find a place.
proc group_sites {spans pitch group_width row_height core site_width} {
  set sites {}
  set x0 [$core xMin]
  set y0 [$core yMin]
  set columns [expr {int(ceil(([$core xMax] - $x0) / $pitch))}]
  set lines [expr {int(ceil(([$core yMax] - $y0) / $pitch))}]
  set x_margin [expr {([$core xMax] - $x0 - $columns * $pitch) / 2.0}]
  set y_margin [expr {([$core yMax] - $y0 - $lines * $pitch) / 2.0}]
  for {set line 0} {$line < $lines} {incr line} {
    set y [expr {$y0 + $y_margin + ($line + 0.5) * $pitch}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + $x_margin + ($column + 0.5) * $pitch}]
      set best ""
      set best_distance inf
      foreach span $spans {
        lassign $span row row_y px0 px1
        if {$px1 - $px0 < $group_width} continue
        set left [expr {$x - $group_width / 2}]
        set left [expr {min(max($left, $px0), $px1 - $group_width)}]
        set left [expr {$x0 + int(ceil(double($left - $x0) / $site_width)) * $site_width}]
        if {$left + $group_width > $px1} continue
        set distance [expr {abs($left + $group_width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $row $left $row_y]
        }
      }
      if {$best eq ""} continue
      lassign $best row left row_y
      set crowded 0
      foreach site $sites {
        lassign $site other other_left other_y
        if {abs($other_left - $left) < $pitch / 2 && abs($other_y - $row_y) < $pitch / 2} {
          set crowded 1
          break
        }
      }
      if {!$crowded} {
        lappend sites $best
      }
    }
  }
  return $sites
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pitch [expr {sqrt($free_area / $wanted) * $micron}]
set sites [group_sites $spans $pitch $group_width $row_height $core $site_width]
set step [expr {[llength $sites] < $wanted ? 0.99 : 1.01}]
for {set attempt 0} {$attempt < 60} {incr attempt} {
  set next_pitch [expr {$pitch * $step}]
  set next_sites [group_sites $spans $next_pitch $group_width $row_height $core $site_width]
  if {$step > 1 && [llength $next_sites] < $wanted} break
  set pitch $next_pitch
  set sites $next_sites
  if {$step < 1 && [llength $sites] >= $wanted} break
}
if {[llength $sites] < $wanted} {
  utl::error FLW 952 "only [llength $sites] of $wanted spare groups fit on the rows"
}

# INSTANCES
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report [format "# groups %d  group_area_um2 %.2f  budget_um2 %.1f  cell_area_um2 %.1f  free_area_um2 %.1f  pitch_um %.2f" \
  [llength $sites] $group_area $budget $cell_area $free_area [expr {$pitch / $micron}]]
set scan_enable [[$block findBTerm scan_en] getNet]
set group 0
foreach site $sites {
  lassign $site row x y
  set nets {}
  foreach {tie driver} $tie_drivers {
    lassign $driver net_name pin
    dict set nets $net_name [odb::dbNet_create $block "spare_${group}_$net_name"]
  }
  foreach {name master_name connections} $group_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${group}_$name"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    foreach {pin net_name} $connections {
      [$inst findITerm $pin] connect [dict get $nets $net_name]
    }
    if {[dict exists $tie_drivers $name]} {
      lassign [dict get $tie_drivers $name] net_name pin
      [$inst findITerm $pin] connect [dict get $nets $net_name]
    }
    if {$name eq "flop"} {
      set q_net [odb::dbNet_create $block "spare_${group}_flop_q"]
      [$inst findITerm Q] connect $q_net
      [$inst findITerm SCD] connect $q_net
      [$inst findITerm SCE] connect $scan_enable
    } else {
      $inst setDoNotTouch 1
    }
    $inst setPlacementStatus FIRM
    puts $report [format "%-20s %-18s %10.3f %10.3f %s" [$inst getName] $master_name \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}] [$inst getOrient]]
    incr x [$master getWidth]
  }
  foreach net [dict values $nets] {
    $net setDoNotTouch 1
  }
  incr group
}
close $report
utl::info FLW 953 [format "%d spare groups of %.1f um2 at a pitch of %.1f um: %.0f um2 against a budget of %.0f um2" \
  $group $group_area [expr {$pitch / $micron}] [expr {$group * $group_area}] $budget]
