# EPOCH ON THE STROBE'S RISING EDGE
# The port's input buffer and the repair inverters after it form a chain that splits into the strobe's fanout
# tree. The edge replaces the strobe where the chain splits, with that net's polarity, so the tree's own
# repeaters carry it to the 20 loads and every leaf stays within the fanout limit of 8.
set split [[$block findBTerm traj_epoch] getNet]
set split_inversions 0
while {1} {
  set loads {}
  foreach iterm [$split getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] != 1 || ![repeater $master]} {
    break
  }
  incr split_inversions [string match "sg13g2_inv*" [$master getName]]
  foreach output [[[lindex $loads 0] getInst] getITerms] {
    if {[$output isOutputSignal]} {
      set split [$output getNet]
    }
  }
}
set split_loads $loads
puts "eco: the strobe splits at [$split getName] into [llength $split_loads] loads, [expr {$split_inversions % 2 ? "inverted" : "true"}]"

set users [open $report_dir/strobe_users.txt w]
foreach iterm $split_loads {
  foreach name [reached $iterm] {
    puts $users $name
  }
}
close $users

# The new register and the edge gate take the strobe from the split, through a spare inverter where the split is
# inverted, which keeps the new register's D path as long as the released epoch register's.
set point [pins_center $split_loads]
if {$split_inversions % 2} {
  set strobe_gate [map_gate strobe_local {inv_[01]} $point [list A $split]]
  set strobe [output_net $strobe_gate Y eco2_strobe]
} else {
  set strobe $split
}

set previous [map_gate decoder.strobe_previous flop $point [list D $strobe] clk_smp]
set previous_n [output_net $previous Q_N eco2_strobe_previous_n]

set edge_gate [map_gate epoch_edge_n nand2 $point [list A $strobe B $previous_n]]
set edge [output_net $edge_gate Y eco2_epoch_edge_n]
if {$split_inversions % 2 == 0} {
  set edge_gate [map_gate epoch_edge {inv_[01]} $point [list A $edge]]
  set edge [output_net $edge_gate Y eco2_epoch_edge]
}

# The edge reaches the tree's repeaters, which lie apart, through a spare buffer.
set drive_gate [map_gate epoch_edge_drive buf $point [list A $edge]]
set epoch_edge [output_net $drive_gate X eco2_epoch_edge_drive]

foreach iterm $split_loads {
  move_load $iterm $epoch_edge
}

# IDENT REVISION LEVEL
# Bits that go from 0 to 1 take an OR with the net that selects IDENT. That net is the one that the read path of
# every bit at 1 shares and no bit at 0 uses. A bit's read term is the largest net of its own read path that no
# other bit shares and that holds neither the ring input nor the bit's own register.
set old_ident 0xDE03
set new_ident 0xDE13

set cones [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set cones $bit [cone [[[register "node.ring_out_data\[$bit\]"] findITerm D] getNet]]
}

proc largest {names} {
  global block
  set best {}
  set best_size -1
  foreach name $names {
    set size [dict size [cone [$block findNet $name]]]
    if {$size > $best_size} {
      set best $name
      set best_size $size
    }
  }
  return $best
}

set select_names {}
dict for {name net} [dict get $cones 0] {
  set shared 1
  for {set bit 0} {$bit < 16} {incr bit} {
    set in_cone [dict exists [dict get $cones $bit] $name]
    if {$in_cone != (($old_ident >> $bit) & 1)} {
      set shared 0
      break
    }
  }
  if {$shared} {
    lappend select_names $name
  }
}
if {![llength $select_names]} {
  error "no net selects IDENT"
}
set select [$block findNet [largest $select_names]]
puts "eco: IDENT is selected by [$select getName]"

for {set bit 0} {$bit < 16} {incr bit} {
  set old_bit [expr {($old_ident >> $bit) & 1}]
  set new_bit [expr {($new_ident >> $bit) & 1}]
  if {$old_bit == $new_bit} {
    continue
  }
  if {$new_bit == 0} {
    error "IDENT bit $bit falls, which this change does not map"
  }
  set own {}
  dict for {name net} [dict get $cones $bit] {
    set shared 0
    for {set other 0} {$other < 16} {incr other} {
      if {$other != $bit && [dict exists [dict get $cones $other] $name]} {
        set shared 1
        break
      }
    }
    set sources [cone_sources [cone $net]]
    if {!$shared && "ring_in_data\[$bit\]" ni $sources && "node.ring_out_data\[$bit\]" ni \
        [lmap source $sources {regsub {\$_[A-Z0-9_]+$} $source {}}]} {
      lappend own $name
    }
  }
  if {![llength $own]} {
    error "no read term for IDENT bit $bit"
  }
  set term [$block findNet [largest $own]]
  puts "eco: IDENT bit $bit read term [$term getName]"

  set term_loads {}
  foreach iterm [$term getITerms] {
    if {[$iterm isInputSignal]} {
      lappend term_loads $iterm
    }
  }
  set point [pins_center $term_loads]
  set or_gate [map_gate "ident_bit${bit}_n" nor2 $point [list A $term B $select]]
  set or_n [output_net $or_gate Y eco2_ident_bit${bit}_n]
  set or_gate [map_gate "ident_bit$bit" {inv_[01]} $point [list A $or_n]]
  set term_or_select [output_net $or_gate Y eco2_ident_bit$bit]
  foreach iterm $term_loads {
    move_load $iterm $term_or_select
  }
}
