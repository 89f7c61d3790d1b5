# SCAN STITCH
# Chains are cut from each clock's registers in placement order after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CLOCK OF EACH REGISTER
# The clock pin is traced back through buffers, inverters and clock gates to its port.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    switch -glob -- [[$cell getMaster] getName] {
      sg13g2_slgcp_* { set iterm [$cell findITerm CLK] }
      sg13g2_buf_* - sg13g2_inv_* { set iterm [$cell findITerm A] }
      default { return "" }
    }
  }
  return ""
}

source [file join [file dirname [info script]] spare_clocks.tcl]

# Repair may already have resized some registers (sg13g2_sdfrbp_2), so any cell with a scan input counts.
set registers {}
set clock_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set clock [clock_source [$inst findITerm CLK]]
  dict set clock_of $inst $clock
  dict lappend registers $clock $inst
}

# SYNCHRONISERS
# No chain may end on a synchroniser's first stage. A first stage is a register whose data cone reaches a
# register of another clock, or whose data is tied (the reset synchronisers); the register behind it is marked
# too.
proc data_sources {iterm} {
  set sources {}
  set waiting [list [$iterm getNet]]
  set seen {}
  while {[llength $waiting] && [dict size $seen] < 256} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    if {[llength [$net getBTerms]]} {
      lappend sources port
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[[$cell getMaster] findMTerm SCD] ne "NULL" || [[$cell getMaster] isBlock]} {
        lappend sources $cell
        continue
      }
      if {[string match sg13g2_tie* $master]} {
        if {[dict size $seen] == 1} {
          lappend sources tie
        }
        continue
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend waiting [$input getNet]
        }
      }
    }
  }
  return $sources
}

set first_stages {}
dict for {inst clock} $clock_of {
  foreach source [data_sources [$inst findITerm D]] {
    if {$source eq "port"} continue
    if {$source eq "tie" || ([dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock)} {
      dict set first_stages $inst 1
      break
    }
  }
}
set synchroniser $first_stages
dict for {inst clock} $clock_of {
  set sources [data_sources [$inst findITerm D]]
  if {[llength $sources] == 1 && [dict exists $first_stages [lindex $sources 0]]} {
    dict set synchroniser $inst 1
  }
}
utl::info FLW 924 "[dict size $first_stages] synchroniser first stages kept from the chain ends"

# CHAIN ORDER
# Registers are taken in strips 40 um tall, west to east and back, so that a chain's neighbours lie close.
proc placement_order {insts micron} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set strip [expr {int($y / (40.0 * $micron))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  # The sort is stable, so the strip, sorted last, is the major key.
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc connect_port {block port net} {
  set bterm [$block findBTerm $port]
  if {[$bterm getNet] ne "NULL"} {
    $bterm disconnect
  }
  $bterm connect $net
}

set scan_mode [[$block findBTerm scan_mode] getNet]
set gate_master [$db findMaster $::env(SCAN_OUT_GATE)]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock length "first / last"]

set chain 0
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $registers $clock]} {
    utl::error FLW 920 "no registers on $clock for its scan chains"
  }
  set ordered [placement_order [dict get $registers $clock] $micron]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $ordered [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]

    # A synchroniser stage at the end trades places with the nearest plain register before it.
    for {set at [expr {[llength $members] - 1}]} {$at >= 0} {incr at -1} {
      if {![dict exists $synchroniser [lindex $members $at]]} break
    }
    if {$at < 0} {
      utl::error FLW 921 "scan chain $chain holds only synchroniser stages"
    }
    set members [concat [lreplace $members $at $at] [list [lindex $members $at]]]

    # Port, then each register's SCD from the Q of the one before it.
    set in_port "scan_in\[$chain\]"
    set net [[$block findBTerm $in_port] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$chain"]
      [$block findBTerm $in_port] connect $net
    }
    foreach inst $members {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $net
      set net [[$inst findITerm Q] getNet]
    }

    # scan_out reads the chain only while scan_mode is high, so functional mode sees the constant of the RTL.
    set last [lindex $members end]
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    [$gate findITerm X] connect $out_net
    connect_port $block "scan_out\[$chain\]" $out_net
    # The gate stands at its port, so the long wire lies on the functional side, where repair sees it.
    set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $gate setLocation [$core xMin] [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$gate_master getHeight])}]
    $gate setPlacementStatus PLACED

    puts $report [format "%-6d %-9s %7d  %s / %s" $chain $clock [llength $members] \
      [[lindex $members 0] getName] [$last getName]]
    incr chain
  }
}
close $report

foreach {clock count} $::env(SCAN_CHAINS) {
  if {[dict exists $registers $clock]} {
    dict unset registers $clock
  }
}
if {[dict size $registers]} {
  utl::warn FLW 922 "registers on no scan clock: [dict keys $registers]"
}
utl::info FLW 923 "Stitched $chain scan chains"

# The tie cells and buffers that held scan_out low now drive nothing.
eliminate_dead_logic

source [file join [file dirname [info script]] port_buffers.tcl]
