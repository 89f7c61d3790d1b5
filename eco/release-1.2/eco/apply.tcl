# Carry the changed registers' new fan-in logic into a routed database, remove the logic it replaces, place the
# new cells in free sites beside their registers and route the nets that changed.
set prefix $::env(ECO_PREFIX)
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir

# START DATABASE
read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONES)

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Routes of every net that the edits touch are updated when the session ends.
global_route -start_incremental

proc sequential {master} {
  expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}
}

# A register's name ends in the kind of flip-flop that synthesis first made of it, which an enable can change, so
# registers are matched by the name before that ending.
proc register_name {name} {
  regsub {\$_[A-Z0-9_]+$} $name {}
}

set register_cells [dict create]
foreach inst [$block getInsts] {
  if {[sequential [$inst getMaster]]} {
    dict set register_cells [register_name [$inst getName]] $inst
  }
}

# COUNT REGISTERS
set registers [dict create]
dict for {name inst} $register_cells {
  foreach pattern $::env(ECO_REGISTERS) {
    if {[string match $pattern $name]} {
      dict set registers $name $inst
      break
    }
  }
}
set table_registers {}
foreach name [dict keys $eco_registers] {
  lappend table_registers [register_name $name]
}
if {[lsort [dict keys $registers]] ne [lsort $table_registers]} {
  error "the database has [dict size $registers] registers matching $::env(ECO_REGISTERS), the new netlist [llength $table_registers]"
}
puts "eco: [dict size $registers] registers"

proc logic {master} {
  expr {[$master getType] eq "CORE" && ![sequential $master]}
}

proc antenna {inst} {
  string equal [[$inst getMaster] getType] "CORE_ANTENNACELL"
}

# OLD LOGIC
# Everything between the registers' D pins and the registers, ports and macros that feed them.
set old_logic [dict create]
set pending {}
dict for {name inst} $registers {
  lappend pending [[$inst findITerm D] getNet]
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [dict exists $old_logic [$inst getName]] || ![logic [$inst getMaster]]} {
      continue
    }
    dict set old_logic [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}
puts "eco: [dict size $old_logic] cells of old logic"

# NEW NETS AND CELLS
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc connect_reference {reference} {
  global block prefix
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    pin {
      global register_cells
      if {![dict exists $register_cells [register_name $name]]} {
        error "register $name of the new netlist is not in the database"
      }
      set inst [dict get $register_cells [register_name $name]]
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName].${prefix}$pin"]
        $iterm connect $net
      }
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    default {
      error "no way to connect $reference"
    }
  }
  touch $net
  return $net
}

set new_cells [dict create]
foreach {name master_name pins} $eco_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set new_cells $name $inst
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [connect_reference $reference]
  }
}

dict for {name reference} $eco_registers {
  set d_pin [[dict get $registers [register_name $name]] findITerm D]
  touch [$d_pin getNet]
  $d_pin disconnect
  $d_pin connect [connect_reference $reference]
}
puts "eco: [dict size $new_cells] new cells"

# DEAD LOGIC
# Old cells whose outputs no longer reach a load are removed, with the diodes on their nets, until none is left.
# Their sites are kept as free space for the new cells.
set free_space {}
set removed {}
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $old_logic {
    if {[lsearch -exact $removed $name] >= 0} {
      continue
    }
    set used 0
    set diodes {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        set used 1
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[antenna $other_inst]} {
          lappend diodes $other_inst
        } elseif {[$other isInputSignal]} {
          set used 1
        }
      }
    }
    if {$used} {
      continue
    }
    foreach dead [concat [list $inst] $diodes] {
      lappend free_space [concat [[$dead getBBox] xMin] [[$dead getBBox] yMin] [[$dead getBBox] xMax]]
      lappend removed [$dead getName]
      set nets {}
      foreach iterm [$dead getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $dead
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          dict unset touched [$net getName]
          odb::dbNet_destroy $net
        } else {
          touch $net
        }
      }
    }
    set changed 1
  }
}
puts "eco: removed [llength $removed] cells"

# FREE SITES
# A row's free space is its fill and the sites of removed cells. A new cell takes the free span nearest the mean of
# the registers that it feeds, fill under it is removed, and the rest of that fill's span is filled again below.
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set rows $row_y [list $row_x [[$row getSite] getWidth] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]

set free [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    dict lappend free [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
foreach space $free_space {
  lassign $space x_min y_min x_max
  dict lappend free $y_min [list $x_min $x_max {}]
}

# Registers fed by each new cell, through the new logic.
set loads [dict create]
foreach {name master_name pins} $eco_cells {
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "net"} {
      dict lappend loads [lindex $reference 1] $name
    }
  }
}
set drives [dict create]
foreach {name master_name pins} $eco_cells {
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "net" && [[[dict get $new_cells $name] findITerm $pin] isOutputSignal]} {
      dict set drives $name [lindex $reference 1]
    }
  }
}
set feeds [dict create]
dict for {register reference} $eco_registers {
  dict lappend feeds [lindex $reference 1] [register_name $register]
}

proc fed_registers {name} {
  global drives loads feeds
  set found {}
  set pending [list $name]
  set seen [dict create]
  while {[llength $pending]} {
    set cell [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $cell]} {
      continue
    }
    dict set seen $cell 1
    set net [dict get $drives $cell]
    if {[dict exists $feeds $net]} {
      lappend found {*}[dict get $feeds $net]
    }
    if {[dict exists $loads $net]} {
      lappend pending {*}[dict get $loads $net]
    }
  }
  return [lsort -unique $found]
}

proc nearest_span {target_x target_y width} {
  global free row_ys rows
  set best {}
  set best_cost {}
  set by_distance {}
  foreach row_y $row_ys {
    lappend by_distance [list [expr {abs($row_y - $target_y)}] $row_y]
  }
  foreach entry [lsort -integer -index 0 $by_distance] {
    lassign $entry row_cost row_y
    if {$best_cost ne "" && $row_cost >= $best_cost} {
      break
    }
    if {![dict exists $free $row_y]} {
      continue
    }
    lassign [dict get $rows $row_y] row_x site
    set spans [lsort -integer -index 0 [dict get $free $row_y]]
    set start {}
    set end {}
    foreach span [concat $spans [list {{} {} {}}]] {
      lassign $span x_min x_max
      if {$x_min ne "" && $start ne "" && $x_min == $end} {
        set end $x_max
        continue
      }
      if {$start ne "" && $end - $start >= $width} {
        set x [expr {$target_x - $width / 2}]
        set x [expr {max($start, min($x, $end - $width))}]
        set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
        if {$x < $start} {
          set x [expr {$x + $site}]
        }
        if {$x + $width <= $end} {
          set cost [expr {$row_cost + abs($x + $width / 2 - $target_x)}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $x $row_y]
          }
        }
      }
      set start $x_min
      set end $x_max
    }
  }
  return $best
}

set placed_report [open $report_dir/placed.txt w]
set fill_removed 0
dict for {name inst} $new_cells {
  set fed [fed_registers $name]
  if {![llength $fed]} {
    error "$name feeds no changed register"
  }
  set sum_x 0
  set sum_y 0
  foreach register $fed {
    set box [[dict get $registers $register] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + [$box yMin]}]
  }
  set target_x [expr {$sum_x / [llength $fed]}]
  set target_y [expr {$sum_y / [llength $fed]}]
  set width [[$inst getMaster] getWidth]
  set spot [nearest_span $target_x $target_y $width]
  if {$spot eq ""} {
    error "no free span for $name"
  }
  lassign $spot x y
  set orient [lindex [dict get $rows $y] 2]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # take the span out of the row's free space
  set kept {}
  foreach span [dict get $free $y] {
    lassign $span x_min x_max owner
    if {$x_max <= $x || $x_min >= $x + $width} {
      lappend kept $span
      continue
    }
    if {$owner ne ""} {
      odb::dbInst_destroy [$block findInst $owner]
      lappend removed $owner
      incr fill_removed
    }
    if {$x_min < $x} {
      lappend kept [list $x_min $x {}]
    }
    if {$x_max > $x + $width} {
      lappend kept [list [expr {$x + $width}] $x_max {}]
    }
  }
  dict set free $y $kept
  puts $placed_report [format "%s %s %.2f %.2f %.2f" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}] [expr {(abs($x + $width / 2 - $target_x) + abs($y - $target_y)) / 1000.0}]]
}
close $placed_report
puts "eco: placed [dict size $new_cells] cells, removed $fill_removed fill cells under them"

# FILL AND SUPPLIES
filler_placement -prefix ${prefix}fill_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ROUTING
# Wires of every touched net are removed, so that the router connects the new pins and drops the stubs of removed
# ones.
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
# As in the flow's routing step, a few rounds of repair, each followed by routing again.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 5} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
  incr antenna_rounds
}
puts "eco: $antenna_rounds rounds of antenna repair"

set report [open $report_dir/eco.txt w]
puts $report "registers [dict size $registers]"
puts $report "new_cells [dict size $new_cells]"
puts $report "removed_cells [expr {[llength $removed] - $fill_removed}]"
puts $report "removed_fill $fill_removed"
puts $report "touched_nets [dict size $touched]"
foreach name [lsort $removed] {
  puts $report "removed $name"
}
foreach name [lsort [dict keys $touched]] {
  puts $report "touched $name"
}
close $report

write_db $::env(LAYOUT_OUT)
