source flow/handoff/arrivals.tcl
source flow/handoff/interfaces.tcl
set corner $::env(CORNER)

# WRAPPER
# A top that holds dre as one cell of its Liberty view, each port passed straight through.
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

# DESIGN
define_corners $corner
foreach library [dict get $::env(CORNER_LIBERTY) $corner] {
  read_liberty $library
}
read_liberty $::env(MODEL_IN)
read_verilog $wrapper
link_design dre_wrapper

# CONSTRAINTS
# The functional constraints as the chip reads them, drivers and loads included. Their port budgets are held
# back and set once the clocks are known.
set budgets {}
foreach command {set_input_delay set_output_delay} {
  rename $command mode_$command
  proc $command {args} "lappend ::budgets $command \$args"
}
read_sdc constraints/func.sdc
foreach command {set_input_delay set_output_delay} {
  rename $command {}
  rename mode_$command $command
}
set_propagated_clock [all_clocks]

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
close $report
