read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]
set inst [$block findInst block]
set master [$inst getMaster]
if {[$inst getOrient] ne "R0"} {
  error "block is placed [$inst getOrient], not R0"
}
lassign [$inst getOrigin] origin_x origin_y

# A box is {layer x0 y0 x1 y1} in database units. Two boxes touch when they share a point, and overlap when
# they share area.
proc touch {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc overlap {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  expr {$layer_a eq $layer_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc placed {box} {
  list [[$box getTechLayer] getName] [expr {[$box xMin] + $::origin_x}] [expr {[$box yMin] + $::origin_y}] \
    [expr {[$box xMax] + $::origin_x}] [expr {[$box yMax] + $::origin_y}]
}

proc via_boxes {via x y} {
  lmap box [$via getBoxes] {
    list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
  }
}

# A box is obstructed when it comes closer to an obstruction of its layer than the layer's minimum spacing, since
# the obstruction stands for the block's shapes of other nets.
proc obstructed {boxes} {
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {![dict exists $::obstructions $layer]} continue
    set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
    set grown [list $layer [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] \
      [expr {$y1 + $spacing}]]
    foreach obstruction [dict get $::obstructions $layer] {
      if {[overlap $grown $obstruction]} {
        return 1
      }
    }
  }
  return 0
}

set obstructions {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} {
    dict lappend obstructions [[$box getTechLayer] getName] [placed $box]
  }
}

set report [open $::env(REPORT_OUT) w]
set die [$block getDieArea]
puts $report [format "die_um %.2f %.2f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $report [format "block_origin_um %.2f %.2f" [ord::dbu_to_microns $origin_x] [ord::dbu_to_microns $origin_y]]

# PINS AND ROUTING
# Each wire shape, and each via with all its layers, is a node. A net is routed when one group of touching
# nodes reaches both the die pin and the block pin. The router and the grid generator reach a pin that lies under
# an obstruction without a message, so metal within spacing of the obstructions is counted here.
set outline [$inst getBBox]
set signal_pins 0
set die_pins 0
set misplaced 0
set routed 0
set obstructed_nets 0
set length 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$mterm getName]
  set net [[$inst findITerm $name] getNet]
  set bterm [$block findBTerm $name]
  if {$net eq "NULL" || $bterm eq "NULL" || [$bterm getNet] ne $net} {
    puts $report "open_net $name"
    continue
  }
  set die_pin {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend die_pin [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $die_pin]} {
    incr die_pins
  }
  set block_pin {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend block_pin [placed $box]
    }
  }

  # The die pin must lie on the die edge that faces the block pin, on its layer and at its place along the edge.
  lassign [lindex $block_pin 0] layer bx0 by0 bx1 by1
  lassign [lindex $die_pin 0] die_layer dx0 dy0 dx1 dy1
  set facing [expr {$die_layer eq $layer && (
    ($by1 == [$outline yMax] && $dy1 == [$die yMax] && $dx0 == $bx0 && $dx1 == $bx1) ||
    ($by0 == [$outline yMin] && $dy0 == [$die yMin] && $dx0 == $bx0 && $dx1 == $bx1) ||
    ($bx0 == [$outline xMin] && $dx0 == [$die xMin] && $dy0 == $by0 && $dy1 == $by1) ||
    ($bx1 == [$outline xMax] && $dx1 == [$die xMax] && $dy0 == $by0 && $dy1 == $by1))}]
  if {!$facing} {
    incr misplaced
    if {$misplaced <= 20} {
      puts $report "misplaced_pin $name"
    }
  }

  set nodes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set last [$path cget -point]
      while {[$paths getNextShape $step]} {
        set point [$step cget -point]
        set length [expr {$length + abs([$point getX] - [$last getX]) + abs([$point getY] - [$last getY])}]
        set last $point
        set shape [$step cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          lappend nodes [via_boxes $via $x $y]
        } else {
          lappend nodes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
            [$shape yMax]]]
        }
      }
    }
  }
  set count [llength $nodes]
  set group {}
  for {set index 0} {$index < $count} {incr index} {
    lappend group $index
  }
  for {set first 0} {$first < $count} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      set joined 0
      foreach a [lindex $nodes $first] {
        foreach b [lindex $nodes $second] {
          if {[touch $a $b]} {
            set joined 1
          }
        }
      }
      if {$joined} {
        set old [lindex $group $second]
        set new [lindex $group $first]
        set group [lmap member $group {expr {$member == $old ? $new : $member}}]
      }
    }
  }
  set reached {}
  foreach terminal [list $die_pin $block_pin] {
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
      foreach a [lindex $nodes $index] {
        foreach b $terminal {
          if {[touch $a $b]} {
            lappend groups [lindex $group $index]
          }
        }
      }
    }
    lappend reached [lsort -unique $groups]
  }
  set common [lmap member [lindex $reached 0] {if {$member in [lindex $reached 1]} {set member} else continue}]
  if {[llength $common]} {
    incr routed
  } else {
    puts $report "open_net $name"
  }
  if {[obstructed [concat {*}$nodes]]} {
    incr obstructed_nets
    if {$obstructed_nets <= 20} {
      puts $report "obstructed_net $name"
    }
  }
}
puts $report "signal_pins $signal_pins"
puts $report "die_pins $die_pins"
puts $report "misplaced_pins $misplaced"
puts $report "routed_nets $routed"
puts $report "open_nets [expr {$signal_pins - $routed}]"
puts $report "obstructed_nets $obstructed_nets"
puts $report [format "wire_length_um %.2f" [ord::dbu_to_microns $length]]

# SUPPLY STRAPS
# The block's TopMetal1 straps come from the abstract's pin shapes. A crossing with a TopMetal2 strap of the
# same net is fed when a TopVia2 cut of that net lies in it and the via's metal keeps its spacing to the obstructions.
set straps {}
set rails {}
set cuts {}
foreach name {VDD VSS} {
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list $name [placed $box]]
      }
    }
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        set boxes [via_boxes $via $x $y]
        set blocked [obstructed $boxes]
        foreach box $boxes {
          if {[lindex $box 0] eq "TopVia2"} {
            lappend cuts [list $name $box $blocked]
          }
        }
      } elseif {[[$sbox getTechLayer] getName] eq "TopMetal2"} {
        set rail [list TopMetal2 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        lappend rails [list $name $rail]
        set pinned 0
        foreach pin $pins {
          if {[overlap $pin $rail]} {
            set pinned 1
          }
        }
        puts $report [format "rail %-3s y_um %8.2f width_um %.2f length_um %.2f %s" $name \
          [ord::dbu_to_microns [expr {([$sbox yMin] + [$sbox yMax]) / 2 - $origin_y}]] \
          [ord::dbu_to_microns [$sbox getDY]] [ord::dbu_to_microns [$sbox getDX]] \
          [expr {$pinned ? "pin" : "no_pin"}]]
      }
    }
  }
}

set fed_straps 0
set blocked_cuts 0
foreach strap $straps {
  lassign $strap name box
  lassign $box layer x0 y0 x1 y1
  set crossings 0
  set fed 0
  set same 0
  set other 0
  set blocked 0
  foreach rail $rails {
    lassign $rail rail_net rail_box
    if {$rail_net ne $name || ![overlap [lreplace $rail_box 0 0 TopMetal1] $box]} continue
    incr crossings
    lassign $rail_box - rx0 ry0 rx1 ry1
    set crossing [list TopVia2 [expr {max($x0, $rx0)}] [expr {max($y0, $ry0)}] [expr {min($x1, $rx1)}] \
      [expr {min($y1, $ry1)}]]
    set good 0
    foreach cut $cuts {
      lassign $cut cut_net cut_box cut_blocked
      if {$cut_net eq $name && [overlap $cut_box $crossing] && !$cut_blocked} {
        set good 1
      }
    }
    incr fed $good
  }
  foreach cut $cuts {
    lassign $cut cut_net cut_box cut_blocked
    if {![overlap $cut_box [lreplace $box 0 0 TopVia2]]} continue
    if {$cut_net eq $name} {
      incr same
      incr blocked $cut_blocked
    } else {
      incr other
    }
  }
  incr blocked_cuts $blocked
  set good [expr {$crossings > 0 && $fed == $crossings && $other == 0}]
  incr fed_straps $good
  set fields "x_um %7.2f y_um %7.2f %7.2f crossings %2d fed %2d cuts %2d blocked %2d other %d"
  puts $report [format "strap %-3s $fields %s" $name [ord::dbu_to_microns [expr {($x0 + $x1) / 2 - $origin_x}]] \
    [ord::dbu_to_microns [expr {$y0 - $origin_y}]] [ord::dbu_to_microns [expr {$y1 - $origin_y}]] \
    $crossings $fed $same $blocked $other [expr {$good ? "fed" : "unfed"}]]
}
puts $report "straps [llength $straps]"
puts $report "fed_straps $fed_straps"
puts $report "unfed_straps [expr {[llength $straps] - $fed_straps}]"
puts $report "blocked_cuts $blocked_cuts"
close $report
