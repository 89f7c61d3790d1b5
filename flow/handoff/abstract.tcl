source flow/handoff/generated.tcl
read_db $::env(LAYOUT_IN)

# ABSTRACT
# Every layer that the block uses, Metal1 to TopMetal1, is blocked, and TopMetal2 is left to the chip. The
# supply pins are the TopMetal1 straps, each one a port shape. The writer's pin section is kept, and its
# obstructions, which cover the whole outline, pins included, are replaced below unless ABSTRACT_COVERED is set.
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
set covered [expr {[info exists ::env(ABSTRACT_COVERED)] && [string is true -strict $::env(ABSTRACT_COVERED)]}]

# CLEARANCES
# The obstruction stands for the block's shapes of other nets. It is taken as wide as the outline, which asks
# for the largest spacing of any row of a table, and the parallel run is the pin shape's long side.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set digits [expr {int(ceil(log10($dbu)))}]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstruction_width [expr {min([$die dx], [$die dy])}]

proc obstruction_spacing {layer width parallel_run} {
  if {[$layer hasV55SpacingRules]} {
    set spacing [$layer findV55Spacing $width $parallel_run]
  } else {
    set spacing [$layer getSpacing]
  }
  if {$spacing <= 0} {
    error "layer [$layer getName] has no spacing rule"
  }
  return $spacing
}

# A supply strap must take a via from the layer above anywhere along it, so its landing is that via's cut
# with the cut layer's enclosure below. A signal pin is reached by a wire of the layer's own width.
proc landing_width {layer supply} {
  if {!$supply} {
    return [$layer getWidth]
  }
  set cut [$layer getUpperLayer]
  set enclosure -1
  foreach rule [$cut getTechLayerCutEnclosureRules] {
    if {[$rule isBelow] || ![$rule isAbove]} {
      set enclosure [expr {max($enclosure, [$rule getFirstOverhang], [$rule getSecondOverhang])}]
    }
  }
  if {$enclosure < 0} {
    error "cut layer [$cut getName] has no enclosure of [$layer getName]"
  }
  return [expr {[$cut getWidth] + 2 * $enclosure}]
}

# CUT-OUTS
lassign $outline outline_x0 outline_y0 outline_x1 outline_y1
set cutouts [dict create]
set clearances [dict create]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set long [expr {max([$box getDX], [$box getDY])}]
      set short [expr {min([$box getDX], [$box getDY])}]
      set overhang [expr {max(0, ([landing_width $layer $supply] - $short + 1) / 2)}]
      set clearance [expr {[obstruction_spacing $layer $obstruction_width $long] + $overhang}]
      dict lappend cutouts [$layer getName] [list \
        [expr {max($outline_x0, [$box xMin] - $clearance)}] [expr {max($outline_y0, [$box yMin] - $clearance)}] \
        [expr {min($outline_x1, [$box xMax] + $clearance)}] [expr {min($outline_y1, [$box yMax] + $clearance)}]]
      dict lappend clearances [$layer getName] [format "%s %.${digits}f um" [expr {$supply ? "supply" : "signal"}] \
        [expr {double($clearance) / $dbu}]]
    }
  }
}

# RECTANGLES
# The outline less the cut-outs, in horizontal slabs. A span that repeats in the next slab extends its
# rectangle upward.
proc slab_rectangles {outline cutouts} {
  lassign $outline x0 y0 x1 y1
  set ys [list $y0 $y1]
  foreach cutout $cutouts {
    lappend ys [lindex $cutout 1] [lindex $cutout 3]
  }
  set open [dict create]
  set rectangles {}
  set ys [lsort -integer -unique $ys]
  foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    set blocked {}
    foreach cutout $cutouts {
      lassign $cutout cx0 cy0 cx1 cy1
      if {$cy0 <= $bottom && $cy1 >= $top} {
        lappend blocked [list $cx0 $cx1]
      }
    }
    set free {}
    set x $x0
    foreach span [lsort -integer -index 0 $blocked] {
      if {[lindex $span 0] > $x} {
        lappend free "$x [lindex $span 0]"
      }
      set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < $x1} {
      lappend free "$x $x1"
    }

    dict for {span start} $open {
      if {$span ni $free} {
        lappend rectangles [list [lindex $span 0] $start [lindex $span 1] $bottom]
        dict unset open $span
      }
    }
    foreach span $free {
      if {![dict exists $open $span]} {
        dict set open $span $bottom
      }
    }
  }
  dict for {span start} $open {
    lappend rectangles [list [lindex $span 0] $start [lindex $span 1] $y1]
  }
  return $rectangles
}

proc transpose {rectangles} {
  lmap rectangle $rectangles {lassign $rectangle x0 y0 x1 y1; list $y0 $x0 $y1 $x1}
}

# OBSTRUCTIONS
# Each layer of the writer's OBS section takes the sweep that gives fewer rectangles.
if {!$covered} {
  set file [open $::env(LEF_OUT)]
  set lines [split [read $file] "\n"]
  close $file
  set obs_start [lsearch -exact $lines "  OBS"]
  if {$obs_start < 0} {
    error "no OBS section in $::env(LEF_OUT)"
  }
  set obs_end [lsearch -exact -start $obs_start $lines "  END"]

  set obs_lines [list "  OBS"]
  foreach line [lrange $lines $obs_start $obs_end] {
    if {![regexp {^\s*LAYER (\S+) ;} $line -> name]} {
      continue
    }
    set layer_cutouts [expr {[dict exists $cutouts $name] ? [dict get $cutouts $name] : {}}]
    set horizontal [slab_rectangles $outline $layer_cutouts]
    set vertical [transpose [slab_rectangles [lindex [transpose [list $outline]] 0] [transpose $layer_cutouts]]]
    if {[llength $vertical] < [llength $horizontal]} {
      set rectangles $vertical
      set sweep vertical
    } else {
      set rectangles $horizontal
      set sweep horizontal
    }

    lappend obs_lines "    LAYER $name ;"
    foreach rectangle [lsort -integer -index 1 [lsort -integer -index 0 $rectangles]] {
      set microns [lmap value $rectangle {format %.${digits}f [expr {double($value) / $dbu}]}]
      lappend obs_lines "     RECT  [join $microns] ;"
    }
    set found none
    if {[dict exists $clearances $name]} {
      set found [join [lsort -unique [dict get $clearances $name]] ", "]
    }
    puts [format "abstract %-9s clearance %s, %d cut-outs, %d obstruction rectangles, %s sweep" $name $found \
      [llength $layer_cutouts] [llength $rectangles] $sweep]
  }
  lappend obs_lines "  END"

  set file [open $::env(LEF_OUT) w]
  puts -nonewline $file [join [concat [lrange $lines 0 $obs_start-1] $obs_lines [lrange $lines $obs_end+1 end]] "\n"]
  close $file
}
mark_generated $::env(LEF_OUT) "# Generated by make handoff from the routed layout of dre."

# NETLISTS
# Fill cells carry no logic and stay only in the netlist with supplies, which LVS reads.
if {!$covered} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST_OUT)
  write_verilog -include_pwr_gnd $::env(PG_NETLIST_OUT)
}
