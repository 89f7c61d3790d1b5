# Carry a functional change into a routed database on spare cells alone. No cell is added, removed, moved or
# resized: used spares leave their tie nets, loads move to new nets, dead gates stay, and only the changed nets are
# routed again.
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir

# START DATABASE
read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]
set micron [$block getDefUnits]

# TIMING
# Both sign-off corners are loaded, so a slack read here is the worse of setup at the slow corner and hold at the
# fast one. Wires are estimated from placement, for old and new nets alike.
define_corners slow fast
foreach corner {slow fast} variable {SLOW_LIB_FILES FAST_LIB_FILES} {
  foreach library $::env($variable) {
    read_liberty -corner $corner $library
  }
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Routes of every net that the edits touch are updated when the session ends.
global_route -start_incremental

# CELL COUNT
# Held against the end of the session: a metal-only fix leaves every instance where it was.
set start_cells {}
foreach inst [$block getInsts] {
  lappend start_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_cells [lsort $start_cells]

# QUERIES
# Instance names hold the netlist's escapes, which the names given here leave out.
proc plain {name} {
  string map [list "\\" ""] $name
}

proc register {name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set inst_name [plain [$inst getName]]
    if {[string equal -length [string length $name] $name $inst_name] &&
        [regexp {^\$_[A-Z0-9_]+$} [string range $inst_name [string length $name] end]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc repeater {master} {
  regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]
}

proc sequential {master} {
  expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}
}

# Input pins on a net and every net behind its buffers and inverters, each with its count of inversions.
proc leaves {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater [$inst getMaster]]} {
      set inverting [string match "sg13g2_inv*" [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[leaves [$output getNet] [expr {$inversions + $inverting}]]
        }
      }
    } else {
      lappend found [list $iterm $inversions]
    }
  }
  return $found
}

# The combinational fan-in of a net, back to registers, ports and macros.
proc cone {net} {
  set nets [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] || [sequential $master] || [$master getType] ne "CORE"} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $nets
}

proc cone_sources {nets} {
  set sources {}
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [sequential [[$iterm getInst] getMaster]]} {
        lappend sources [plain [[$iterm getInst] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sources [$bterm getName]
    }
  }
  lsort -unique $sources
}

# SPARES
# A spare is free while every input is on one of its group's tie nets and its output is open (a flip-flop's Q
# feeds the chain, so only its D is judged).
set used [dict create]
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc free_spare {inst} {
  global used
  if {[dict exists $used [$inst getName]]} {
    return 0
  }
  regexp {^spare_(\d+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SCD SCE RESET_B}} {
      if {$net eq "NULL" || ![string match "spare_${group}_low_*" [$net getName]] &&
          ![string match "spare_${group}_high" [$net getName]]} {
        return 0
      }
    }
    if {[$iterm isOutputSignal] && $pin ne "Q" && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Free spares of a kind, nearest first, with their distance in um from a point.
proc spares_near {kind point {clock ""}} {
  global block micron
  lassign $point x y
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp "^spare_\\d+_$kind\$" [$inst getName]] || ![free_spare $inst]} {
      continue
    }
    if {$clock ne "" && [clock_of $inst] ne $clock} {
      continue
    }
    lassign [center $inst] spare_x spare_y
    lappend found [list $inst [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / double($micron)}]]
  }
  lsort -real -index 1 $found
}

proc clock_of {inst} {
  set pin [get_pins [$inst getName]/CLK]
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock name]
  }
  lsort -unique $names
}

# The tie net that each used input left, so that a spare given up again goes back to it.
set ties [dict create]
proc connect {inst pin net} {
  global ties
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  set old [$iterm getNet]
  if {$old ne "NULL" && [string match "spare_*" [$old getName]]} {
    dict set ties [list [$inst getName] $pin] $old
  }
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch 1
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  touch $net
  return $net
}

# Each logic gate of the change takes a spare of its kind near the pins that it joins, and the pins are connected
# at once so that the next gate's place and the slack see them.
set mapping {}
set gate_pins [dict create]
proc map_gate {gate kind point pins {clock ""}} {
  global used mapping gate_pins
  set candidates [spares_near $kind $point $clock]
  if {![llength $candidates]} {
    error "no free spare $kind for $gate"
  }
  lassign [lindex $candidates 0] inst distance
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    connect $inst $pin $net
    dict lappend gate_pins [$inst getName] $pin
  }
  $inst setDoNotTouch 1
  dict set used [$inst getName] $gate
  lappend mapping [list $gate $kind $inst $distance [lrange $candidates 1 4]]
  return $inst
}

# A gate moves to another spare of its kind: each pin that the change joined passes to the same pin of the new
# spare, and the old spare's inputs go back to their tie nets. A flip-flop's clock and chain stay as they are.
proc move_gate {gate old new} {
  global used ties gate_pins
  set moved {}
  foreach pin [dict get $gate_pins [$old getName]] {
    lappend moved $pin [[$old findITerm $pin] getNet]
  }
  dict unset gate_pins [$old getName]
  dict set gate_pins [$new getName] [dict keys $moved]
  $old setDoNotTouch 0
  $new setDoNotTouch 0
  foreach {pin net} $moved {
    set iterm [$old findITerm $pin]
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      set tie [dict get $ties [list [$old getName] $pin]]
      $tie setDoNotTouch 0
      $iterm connect $tie
      $tie setDoNotTouch 1
      touch $tie
    }
    if {[$iterm isOutputSignal]} {
      [$new findITerm $pin] connect $net
    } else {
      connect $new $pin $net
    }
  }
  $old setDoNotTouch 1
  $new setDoNotTouch 1
  dict unset used [$old getName]
  dict set used [$new getName] $gate
}

proc gate_slack {inst} {
  set setup 1e9
  set hold 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match "spare_*" [$net getName]] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  list $setup $hold
}

proc output_net {inst pin name} {
  global gate_pins
  dict lappend gate_pins [$inst getName] $pin
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "[$inst getName] $pin already drives [[$iterm getNet] getName]"
  }
  set net [new_net $name]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch 1
  return $net
}

proc move_load {iterm net} {
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc pins_center {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# Registers, clock gates and ports that a pin reaches through combinational logic.
proc reached {iterm} {
  set found {}
  set pending [list $iterm]
  set seen [dict create]
  while {[llength $pending]} {
    set iterm [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[sequential [$inst getMaster]] || [[$inst getMaster] getType] ne "CORE"} {
      lappend found [regsub {\$_[A-Z0-9_]+$} [plain [$inst getName]] {}]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach next [[$output getNet] getITerms] {
          if {[$next isInputSignal]} {
            lappend pending $next
          }
        }
        foreach bterm [[$output getNet] getBTerms] {
          lappend found [$bterm getName]
        }
      }
    }
  }
  lsort -unique $found
}


# THE CHANGE
source $::env(ECO_CHANGES)

# SLACK OF THE MAPPING
# The worst setup and hold slack over the pins that each used spare now joins, from placement estimates. Both
# corners are loaded, so setup is the slow corner's and hold the fast one's. A gate below ECO_MIN_SLACK moves to
# the next nearest of up to four other spares of its kind, and the edit stops if none of them holds the slack.
set min_slack [expr {[info exists ::env(ECO_MIN_SLACK)] ? $::env(ECO_MIN_SLACK) : 0.0}]
estimate_parasitics -placement
set checked {}
foreach entry $mapping {
  lassign $entry gate kind inst distance candidates
  lassign [gate_slack $inst] setup hold
  while {min($setup, $hold) < $min_slack && [llength $candidates]} {
    lassign [lindex $candidates 0] next next_distance
    set candidates [lrange $candidates 1 end]
    if {![free_spare $next]} {
      continue
    }
    puts [format "eco: %s on %s has %.3f ns setup and %.3f ns hold, so it moves to %s" $gate [$inst getName] \
      $setup $hold [$next getName]]
    move_gate $gate $inst $next
    set inst $next
    set distance $next_distance
    estimate_parasitics -placement
    lassign [gate_slack $inst] setup hold
  }
  lappend checked [list $gate $kind $inst $distance]
}
set mapping $checked

set table [open $report_dir/mapping.txt w]
puts $table [format "%-26s %-24s %-16s %9s %9s %9s" gate spare master distance setup hold]
set failed {}
foreach entry $mapping {
  lassign $entry gate kind inst distance
  lassign [gate_slack $inst] setup hold
  puts $table [format "%-26s %-24s %-16s %9.1f %9.3f %9.3f" $gate [$inst getName] [[$inst getMaster] getName] \
    $distance $setup $hold]
  if {min($setup, $hold) < $min_slack} {
    lappend failed $gate
  }
}
close $table
puts "eco: mapping"
puts [read [set file [open $report_dir/mapping.txt]]][close $file]
if {[llength $failed]} {
  error "slack below $min_slack ns after mapping: $failed"
}

set list [open $report_dir/used_spares.txt w]
foreach name [lsort [dict keys $used]] {
  puts $list $name
}
close $list

# ROUTING
# Wires of every touched net are removed, so that the router connects the new pins and drops the stubs of moved
# ones. The spare tie nets that lost a pin are among them.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1

# ANTENNAS
# No diode can be added, so a net that breaks the ratio takes a free diode of the nearest group, and is routed
# again.
set antenna_rounds 0
while {[check_antennas -report_file $report_dir/antenna_$antenna_rounds.txt] && $antenna_rounds < 3} {
  set violators {}
  set file [open $report_dir/antenna_$antenna_rounds.txt]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*Net:\s*(\S+)} $line -> name]} {
      lappend violators $name
    }
  }
  close $file
  if {![llength $violators]} {
    error "check_antennas reports violations, but no net could be read from its report"
  }
  global_route -start_incremental
  foreach name [lsort -unique $violators] {
    set net [$block findNet $name]
    set candidates [spares_near diode_\[01\] [pins_center [$net getITerms]]]
    lassign [lindex $candidates 0] diode distance
    $diode setDoNotTouch 0
    [$diode findITerm A] connect $net
    $diode setDoNotTouch 1
    dict set used [$diode getName] "antenna $name"
    touch $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts [format "eco: %s takes %s at %.1f um" $name [$diode getName] $distance]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
  incr antenna_rounds
}
if {[check_antennas]} {
  error "antenna violations remain after $antenna_rounds rounds"
}

# The used list is written again, since diodes may have joined it.
set list [open $report_dir/used_spares.txt w]
foreach name [lsort [dict keys $used]] {
  puts $list $name
}
close $list

# HELD CELLS
set end_cells {}
foreach inst [$block getInsts] {
  lappend end_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {[lsort $end_cells] ne $start_cells} {
  error "the instances, their masters or their places changed"
}

set report [open $report_dir/eco.txt w]
puts $report "used_spares [dict size $used]"
puts $report "touched_nets [dict size $touched]"
puts $report "antenna_rounds $antenna_rounds"
dict for {name gate} $used {
  puts $report "used $name $gate"
}
foreach name [lsort [dict keys $touched]] {
  puts $report "touched $name"
}
close $report

write_db $::env(LAYOUT_OUT)
