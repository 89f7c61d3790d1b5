source flow/handoff/arrivals.tcl
source flow/handoff/interfaces.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

# DESIGN
# A routed top whose one cell is the block, when its DEF is given, or else a top that holds dre as one cell of
# its Liberty view with each port passed straight through.
define_corners $corner
foreach library [dict get $::env(CORNER_LIBERTY) $corner] {
  read_liberty $library
}
read_liberty $::env(MODEL_IN)
set routed_top [info exists ::env(TOP_DEF)]
if {$routed_top} {
  foreach lef $::env(TOP_LEFS) {
    read_lef $lef
  }
  read_def $::env(TOP_DEF)
} else {
  set declarations {}
  set names {}
  set netlist [open $::env(NETLIST_IN)]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  [string trim $line]"
      lappend names $name
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $netlist
  set wrapper [file rootname $::env(REPORT_OUT)].v
  set file [open $wrapper w]
  puts $file "module dre_wrapper ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  dre block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design dre_wrapper
}

# CONSTRAINTS
# The mode's constraints as the chip reads them, drivers and loads included. Their port budgets are held back
# and set once the clocks are known. The routed top's parasitics are read after them, as in the flat timing.
set budgets {}
foreach command {set_input_delay set_output_delay} {
  rename $command mode_$command
  proc $command {args} "lappend ::budgets $command \$args"
}
read_sdc constraints/$mode.sdc
foreach command {set_input_delay set_output_delay} {
  rename $command {}
  rename mode_$command $command
}
set_propagated_clock [all_clocks]
if {$routed_top} {
  read_spef $::env(SPEF_IN)
}

# NEIGHBOUR CLOCKS
# The chip's clock reaches the block's clock pin, and the neighbours' registers see it one insertion delay later,
# early or late by the same margin as the block's own registers, since the chip derates its tree alike. An input
# budget starts at the late arrival for setup and at the early one for hold, and an output budget ends at the early
# arrival for setup and at the late one for hold. The insertion delays are those of the view's report.
set insertion {}
set file [open $::env(VIEW_REPORT)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^insertion\s+(\S+)\s.*\searly_ns\s+(\S+)\s+late_ns\s+(\S+)} $line -> clock early late]} {
    dict set insertion $clock [list $early $late]
  }
}
close $file

# The view's insertion delays start from an ideal edge. The chip's driver slows the tree's first stage by as much
# as the model's own clock tree path grows with the slew at the pin, so that growth is added.
set file [open $::env(MODEL_IN)]
set model [read $file]
close $file
set templates {}
set pattern {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)}
foreach {match name index} [regexp -all -inline $pattern $model] {
  dict set templates $name [split $index ,]
}

proc tree_path {clock slew} {
  set start [string first "pin(\"$clock\")" $::model]
  set start [string first "timing_type : max_clock_tree_path;" $::model $start]
  regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $::model -> template values
  set slews [dict get $::templates $template]
  set values [split $values ,]
  set last [expr {[llength $slews] - 1}]
  set index 0
  while {$index < $last - 1 && $slew > [lindex $slews $index+1]} {
    incr index
  }
  lassign [lrange $slews $index $index+1] low high
  lassign [lrange $values $index $index+1] from to
  return [expr {$from + ($to - $from) * ($slew - $low) / ($high - $low)}]
}

set report [open $::env(REPORT_OUT) w]
puts $report "corner $corner"
puts $report "mode $mode"
set neighbour {}
dict for {clock window} $insertion {
  lassign [pin_window $clock block/$clock $corner] pin_early pin_late
  set pin [get_pins block/$clock]
  set growth_early [expr {[tree_path $clock [get_property $pin slew_min_rise]] - [tree_path $clock 0.0]}]
  set growth_late [expr {[tree_path $clock [get_property $pin slew_max_rise]] - [tree_path $clock 0.0]}]
  dict set neighbour $clock early [expr {$pin_early + $growth_early + [lindex $window 0]}]
  dict set neighbour $clock late [expr {$pin_late + $growth_late + [lindex $window 1]}]
  puts $report [format "neighbour_clock %-8s pin_ns %.4f %.4f slew_growth_ns %.4f %.4f insertion_ns %.4f %.4f" \
    $clock $pin_early $pin_late $growth_early $growth_late {*}$window]
}

foreach {command arguments} $budgets {
  set clock ""
  set value ""
  set side ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-max -min}} {
      set side $word
    } elseif {$word in {-clock -reference_pin}} {
      if {$word eq "-clock"} {
        set clock [lindex $arguments $index+1]
      }
      incr index
    } elseif {$value eq "" && [string is double -strict $word]} {
      set value $index
    }
  }
  if {$value eq "" || $side eq "" || ![dict exists $neighbour $clock]} {
    error "$command $arguments: no delay, side or known clock"
  }
  set launch [expr {$command eq "set_input_delay"}]
  set edge [expr {($side eq "-max") == $launch ? "late" : "early"}]
  set shift [dict get $neighbour $clock $edge]
  lset arguments $value [expr {[lindex $arguments $value] + ($launch ? $shift : -$shift)}]
  $command {*}$arguments
}

# INTERFACES
report_interfaces $report slack

# UNCONSTRAINED ENDPOINTS
# The timer lists each endpoint without a check under a warning that gives their number. Both are read, and a line
# of any other form stops the run, so that a changed message cannot pass as none. The list also holds endpoints
# that only set_max_delay bounds (the resets), so an endpoint counts only where report_checks finds no path to it.
set listing [file rootname $::env(REPORT_OUT)].unconstrained
check_setup -verbose -unconstrained_endpoints > $listing
set file [open $listing]
set stated 0
set endpoints {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> stated]} continue
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend endpoints $name
  } elseif {$line ne ""} {
    error "$listing: unread line: $line"
  }
}
close $file
if {$stated != [llength $endpoints]} {
  error "$listing: $stated unconstrained endpoints stated, [llength $endpoints] listed"
}
set untimed {}
foreach name $endpoints {
  set object [get_ports -quiet $name]
  if {![llength $object]} {
    set object [get_pins $name]
  }
  with_output_to_variable text {report_checks -to $object -path_delay max -format end -digits 4}
  if {![regexp -line {\s-?[\d.]+\s+\((MET|VIOLATED)\)\s*$} $text]} {
    lappend untimed $name
  }
}
puts $report "unconstrained_endpoints [llength $untimed]"
foreach name [lsort $untimed] {
  puts $report "unconstrained $name"
}
close $report
