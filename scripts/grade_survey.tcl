source flow/clock_arrivals.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC_IN)

# DESIGN
# One mode and corner, read in sign-off's order. The constraints, which carry the derates, come after the
# parasitics, so that the port budgets' reference register is chosen on the routed wires. The parasitics are
# read again, since the port loads reach the timer only then.
define_corners $corner
foreach library [dict get $::env(CORNER_LIBERTY) $corner] {
  read_liberty $library
}
read_db $::env(LAYOUT_IN)
set ::clock_tree_built 1
read_spef $::env(SPEF_IN)
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)

set report [open $::env(REPORT_OUT) w]
puts $report "survey mode $mode"
puts $report "survey corner $corner"
puts $report "survey sdc $sdc"
foreach clock [all_clocks] {
  puts $report [format "clock %s %.3f" [get_name $clock] [get_property $clock period]]
}

# PARASITICS
# Open outputs have no parasitics and need none. A driver of a loaded net without them is counted.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "unannotated loaded driver $name"
    incr unannotated
  }
}
puts $report "unannotated $unannotated"

# MACROS AND CLOCK GATES
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro [get_cells [$inst getName]]
    lappend macros $macro
    puts $report "macro [get_full_name $macro] [[$inst getMaster] getName]"
  }
}
foreach lib_cell [get_lib_cells */*] {
  if {![get_property $lib_cell is_clock_gate]} continue
  foreach cell [get_cells -quiet -filter "ref_name == [get_name $lib_cell]" *] {
    puts $report "clock_gate [get_full_name $cell] [get_name $lib_cell]"
  }
}

# ENDPOINTS
# One summary a path group, since the summary itself does not name the group. The count over all groups lets
# the sorter see an endpoint that no named group holds.
set groups [concat [lmap clock [all_clocks] {get_name $clock}] [list "path delay" asynchronous]]
foreach {check side} {setup max hold min} {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -format summary -digits 3
  }
  puts $report "endpoints $check [regexp -all -line {\s-?\d+\.\d+$} $text]"
  foreach group $groups {
    with_output_to_variable text {
      report_checks -path_delay $side -path_group [list $group] -group_path_count 1000000 -endpoint_path_count 1 \
        -format summary -digits 3
    }
    puts $report "group $check $group"
    puts $report [string trim $text \n]
  }
}

# CLOCK ARRIVALS
# Register arrivals and the macros' clock pins, midway between early and late, as the skew schedule takes them.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [register_arrivals $name $corner]
  if {![llength $arrivals]} continue
  set means($name) [mean $arrivals]
  puts $report [format "arrival %s %d %.3f %.3f" $name [llength $arrivals] $means($name) \
    [tcl::mathfunc::max {*}$arrivals]]
}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro] {
    if {![get_property $pin is_register_clock]} continue
    foreach clock [get_property $pin clocks] {
      set arrival [pin_arrival [get_name $clock] [get_full_name $pin] $corner]
      if {$arrival ne "" && [info exists means([get_name $clock])]} {
        puts $report [format "lead %s %s %.3f" [get_full_name $pin] [get_name $clock] \
          [expr {$means([get_name $clock]) - $arrival}]]
      }
    }
  }
}

# STROBE
# The copy clock gate's enable and the register that holds the strobe of the previous edge. In release 2.1 that
# register is a spare flip-flop, found as the register in the enable's fan-in.
set strobe [get_ports traj_epoch]
set gate_enable [get_pins decoder.copy_gate.*/GATE]
set strobe_register {}
foreach start [get_fanin -to $gate_enable -startpoints_only -flat] {
  if {[get_property $start is_register_clock]} {
    lappend strobe_register [get_property $start instance]
  }
}
if {![llength $strobe_register]} {
  set strobe_register [get_cells decoder.strobe_previous*]
}
set register_data [get_pins -of_objects $strobe_register -filter "name == D"]
if {[llength $gate_enable] != 1 || [llength $register_data] != 1} {
  puts "strobe: copy gate enable or strobe register not found"
  exit 2
}

proc strobe_slacks {report derate strobe targets} {
  foreach {target pin} $targets {
    foreach {check side} {setup max hold min} {
      with_output_to_variable text {
        report_checks -path_delay $side -from $strobe -to $pin -format end -digits 3
      }
      if {![regexp -line {\s(-?\d+\.\d+)\s+\((?:MET|VIOLATED)\)\s*$} $text -> slack]} {
        set slack none
      }
      puts $report "strobe $derate $check $target [get_full_name $pin] $slack"
    }
  }
}

set strobe_targets [list gate $gate_enable register $register_data]
strobe_slacks $report derated $strobe $strobe_targets

# PATHS
# Every setup path within SURVEY_DETAIL_NS of failing, and every failing hold path, in full for the sorter. The
# macros' own read and address paths go with them, and the strobe's.
proc paths_json {args} {
  with_output_to_variable text {
    report_checks {*}$args -format json -digits 3
  }
  if {[string trim $text] eq ""} {
    return {{"checks": []}}
  }
  return $text
}

# Each macro's worst read and address paths, one query a macro so that every macro is seen.
proc macro_json {side direction macros} {
  set documents {}
  foreach macro $macros {
    set pins [get_pins -of_objects $macro -filter "direction == $direction"]
    if {$direction eq "output"} {
      lappend documents [paths_json -path_delay $side -from $pins]
    } else {
      lappend documents [paths_json -path_delay $side -to $pins]
    }
  }
  return "\[[join $documents ,]\]"
}

set detail $::env(SURVEY_DETAIL_NS)
set paths [open $::env(PATHS_OUT) w]
puts $paths "\{\"setup\": [paths_json -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $detail],"
puts $paths "\"hold\": [paths_json -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0],"
puts $paths "\"macro_read\": [macro_json max output $macros],"
puts $paths "\"macro_read_hold\": [macro_json min output $macros],"
puts $paths "\"macro_address\": [macro_json max input $macros],"
puts $paths "\"strobe\": [paths_json -path_delay max -from $strobe -to [list $gate_enable $register_data] \
  -endpoint_path_count 1 -group_path_count 2],"

set text_paths [open $::env(PATHS_OUT).txt w]
foreach side {max min} {
  foreach pin [list $gate_enable $register_data] {
    with_output_to_variable text {
      report_checks -path_delay $side -from $strobe -to $pin -format full_clock_expanded -digits 3 \
        -fields {fanout capacitance slew}
    }
    puts $text_paths $text
  }
}
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3 -fields {fanout capacitance slew}
}
puts $text_paths $text
close $text_paths

# WITHOUT DERATE
# The same strobe and read paths with the derates taken off, to compare with reports that were timed so. This
# comes last, since nothing after it is on the sign-off basis.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
strobe_slacks $report underated $strobe $strobe_targets
puts $paths "\"macro_read_underated\": [macro_json max output $macros]\}"
close $paths
puts $report "end"
close $report
