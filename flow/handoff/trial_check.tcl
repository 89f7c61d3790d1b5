set runs [lassign $argv folder]
set failures {}
set unreadable {}

proc fail {item reason} {
  lappend ::failures "$item: $reason"
}

# Lines of a report as lists of fields. A missing file, or a line of a kind not listed, makes the verdict
# unreadable rather than failed.
proc read_lines {path kinds} {
  set ::current $path
  if {![file exists $path]} {
    lappend ::unreadable "$path is missing"
    return {}
  }
  set file [open $path]
  set lines {}
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[lindex $line 0] ni $kinds} {
      lappend ::unreadable "$path: unread line: $line"
      continue
    }
    lappend lines $line
  }
  close $file
  return $lines
}

proc single {lines kind} {
  set found [lsearch -all -inline -index 0 $lines $kind]
  if {[llength $found] != 1} {
    lappend ::unreadable "$::current: [llength $found] lines of $kind where one was expected"
    return ""
  }
  return [lrange [lindex $found 0] 1 end]
}

proc whole {value} {
  expr {[string is integer -strict $value] ? $value : -1}
}

# LAYOUT LOG
# Any error of the layout session counts, the router's pin access errors (DRT-0073) among them.
set path $folder/layout.log
if {![file exists $path]} {
  lappend unreadable "$path is missing"
} else {
  set file [open $path]
  set errors {}
  set stopped ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\[ERROR (\S+)\]} $line -> id]} {
      dict incr errors $id
    } elseif {[regexp {^detailed_route stopped: (.*)$} $line -> message]} {
      set stopped $message
    }
  }
  close $file
  dict for {id count} $errors {
    fail "layout errors" "$id $count times[expr {$id eq "DRT-0073" ? ", pins without access" : ""}]"
  }
  if {$stopped ne ""} {
    fail "router" "detailed routing stopped: $stopped"
  }
}

# RULE VIOLATIONS
# The router's own report, and the check of the whole top after it.
foreach {name label} {route_drc.rpt "router violations" drc.rpt "design rule violations"} {
  set path $folder/$name
  if {[file exists $path]} {
    set file [open $path]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    puts "$label $violations"
    if {$violations} {
      fail "rules" "$violations $label in $path"
    }
  } elseif {![llength $failures]} {
    lappend unreadable "$path is missing"
  }
}

# PINS AND ROUTING
set layout [read_lines $folder/layout.rpt {die_um block_origin_um signal_pins die_pins misplaced_pins misplaced_pin
  routed_nets open_nets open_net obstructed_nets obstructed_net wire_length_um rail strap straps fed_straps
  unfed_straps blocked_cuts}]
if {[llength $layout]} {
  lassign [single $layout die_um] die_width die_height
  set pins [whole [single $layout signal_pins]]
  set die_pins [whole [single $layout die_pins]]
  set routed [whole [single $layout routed_nets]]
  set obstructed [whole [single $layout obstructed_nets]]
  set misplaced [whole [single $layout misplaced_pins]]
  puts "die [join [single $layout die_um] { x }] um, block at [join [single $layout block_origin_um] {, }] um"
  puts "nets routed $routed of $pins, die pins $die_pins, wire length [single $layout wire_length_um] um"
  if {$pins <= 0 || $die_pins != $pins} {
    fail "pins" "$die_pins die pins for $pins signal pins of the block"
  }
  if {$misplaced != 0} {
    fail "pins" "$misplaced die pins do not face their block pin on its layer"
  }
  if {$routed != $pins} {
    fail "routing" "[expr {$pins - $routed}] of $pins nets do not join their die pin to the block pin"
  }
  if {$obstructed != 0} {
    fail "obstructions" "$obstructed nets have wire within spacing of the block's obstructions"
  }

  # FEED STRAPS
  # Every TopMetal2 strap must sit on the notes' grid (VSS 32.50 um, VDD 70.30 um above the block's origin, pitch
  # 75.6 um), 2.2 um wide, across the die, with a die pin.
  set rails {VDD 0 VSS 0}
  foreach line [lsearch -all -inline -index 0 $layout rail] {
    lassign $line - net - y - width - length pin
    dict incr rails $net
    set base [dict get {VDD 70.30 VSS 32.50} $net]
    set steps [expr {($y - $base) / 75.6}]
    if {abs($steps - round($steps)) * 75.6 > 0.005 || abs($width - 2.2) > 0.001
        || abs($length - $die_width) > 0.001 || $pin ne "pin"} {
      fail "feed grid" "$net strap at y = $y um, $width um wide, $length um long, $pin"
    }
  }
  dict for {net count} $rails {
    if {!$count} {
      fail "feed grid" "no TopMetal2 strap of $net"
    }
  }
  set straps [whole [single $layout straps]]
  set fed [whole [single $layout fed_straps]]
  set blocked [whole [single $layout blocked_cuts]]
  set cuts 0
  foreach line [lsearch -all -inline -index 0 $layout strap] {
    incr cuts [lindex $line 12]
  }
  puts "feed straps VDD [dict get $rails VDD], VSS [dict get $rails VSS]; block straps fed $fed of $straps,\
    TopVia2 cuts $cuts"
  if {$straps <= 0 || $fed != $straps} {
    fail "straps" "[expr {$straps - $fed}] of $straps TopMetal1 straps unfed"
  }
  if {$blocked != 0} {
    fail "obstructions" "$blocked TopVia2 cuts land within spacing of the block's TopMetal1 obstruction"
  }
}

# TIMING
# Every interface must have a setup and a hold slack, none negative, and no endpoint may go unconstrained, but
# for the ends that the block's own timing leaves untimed as well. In func the block ties scan_out low, so the
# model holds those pins constant. In shift traj_ready follows rst_smp_n through no register, so its interface has
# no clocked path.
set constant_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend constant_outputs "scan_out\[$chain\]"
}
set expected_untimed [dict create func [lsort $constant_outputs] shift {}]
set expected_none [dict create func {} shift {trajectory_out}]

foreach run $runs {
  set path $folder/timing_$run.rpt
  set lines [read_lines $path {corner mode neighbour_clock slack unconstrained_endpoints unconstrained}]
  if {![llength $lines]} continue
  set mode [single $lines mode]
  if {![dict exists $expected_untimed $mode]} {
    lappend unreadable "$path: mode $mode"
    continue
  }
  set label "$mode [single $lines corner]"
  if {[join $label _] ne $run} {
    lappend unreadable "$path: times $label"
  }
  set checks {}
  set worst {setup "" hold ""}
  foreach line [lsearch -all -inline -index 0 $lines slack] {
    lassign $line - name check value
    dict lappend checks $name $check
    if {$check ni {setup hold}} {
      lappend unreadable "$path: check $check"
    } elseif {$value eq "none"} {
      if {$name ni [dict get $expected_none $mode]} {
        fail "timing $label" "$name $check is not timed"
      }
    } elseif {$name in [dict get $expected_none $mode]} {
      fail "timing $label" "$name $check is timed, where the block has no clocked path"
    } elseif {![string is double -strict $value]} {
      lappend unreadable "$path: slack $value"
    } else {
      if {$value < 0} {
        fail "timing $label" "$name $check slack $value ns"
      }
      if {[dict get $worst $check] eq "" || $value < [dict get $worst $check]} {
        dict set worst $check $value
      }
    }
  }
  if {![dict size $checks]} {
    fail "timing $label" "no interface slack"
  }
  dict for {name found} $checks {
    if {[lsort $found] ne {hold setup}} {
      fail "timing $label" "$name has checks $found"
    }
  }
  set open [whole [single $lines unconstrained_endpoints]]
  set untimed [lsort [lmap line [lsearch -all -inline -index 0 $lines unconstrained] {lindex $line 1}]]
  if {$open != [llength $untimed]} {
    lappend unreadable "$path: $open unconstrained endpoints counted, [llength $untimed] named"
  }
  foreach name $untimed {
    if {$name ni [dict get $expected_untimed $mode]} {
      fail "timing $label" "$name is unconstrained"
    }
  }
  foreach name [dict get $expected_untimed $mode] {
    if {$name ni $untimed} {
      fail "timing $label" "$name is timed, where the block ties it"
    }
  }
  puts "timing $label worst setup [dict get $worst setup] ns, hold [dict get $worst hold] ns, unconstrained $open"
}
if {![llength $runs]} {
  lappend unreadable "no timing runs given"
}

# VERDICT
foreach reason $unreadable {
  puts "UNREAD $reason"
}
foreach reason $failures {
  puts "FAIL $reason"
}
if {[llength $unreadable]} {
  puts "trial unreadable"
  exit 2
}
puts "trial [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] ? 1 : 0}]
