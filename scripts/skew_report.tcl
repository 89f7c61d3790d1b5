set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_dir $::env(SRAM_DIR)
set corners {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}

# SKEW_CORNERS keeps some of the corners, so that a SPEF made for one corner is timed alone.
if {[info exists ::env(SKEW_CORNERS)]} {
  set corners [dict filter $corners script {corner names} {expr {$corner in $::env(SKEW_CORNERS)}}]
  if {[dict size $corners] != [llength $::env(SKEW_CORNERS)]} {
    puts "skew corners: $::env(SKEW_CORNERS) are not all among slow, typ and fast"
    exit 2
  }
}

# SCHEDULE
# The limits and each SRAM pin's target lead come from the csv tables of the skew schedule.
set limits {}
set offsets {}
set schedule [open $::env(SKEW_SCHEDULE)]
foreach line [split [read $schedule] "\n"] {
  set fields [lmap field [split [string trim $line] ,] {string trim $field}]
  if {[llength $fields] == 3 && [string is double -strict [lindex $fields 1]]} {
    dict set limits [lindex $fields 0] [lindex $fields 1]
  } elseif {[llength $fields] == 6 && [regexp {/[AB]_CLK$} [lindex $fields 0]]} {
    lassign $fields pin clock serves slow typ fast
    dict set offsets $pin [dict create clock $clock slow $slow typ $typ fast $fast]
  }
}
close $schedule
foreach name {insertion skew offset} {
  if {![dict exists $limits $name]} {
    puts "skew schedule: no limit named $name"
    exit 2
  }
}
if {![dict size $offsets]} {
  puts "skew schedule: no offsets"
  exit 2
}

# DESIGN
define_corners {*}[dict keys $corners]
dict for {corner names} $corners {
  lassign $names cells memory
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $sram_dir/lib/${sram}_$memory.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
read_def $::env(LAYOUT_IN)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)
source flow/clock_arrivals.tcl

# PARASITICS
# Nets that the SPEF does not name are timed without wires, as they would be with the SPEF of another layout,
# so every clock net must be annotated.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers\.(.*)Found \d+ partially unannotated drivers\.(.*)} $text -> none partial]} {
  puts "skew parasitics: annotation report not understood"
  exit 2
}
set unannotated {}
foreach name [split "$none\n$partial" \n] {
  if {[string trim $name] ne ""} {
    dict set unannotated [string trim $name] 1
  }
}
set block [ord::get_db_block]
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr clock_nets
  set drivers [lmap term [$net getBTerms] {$term getName}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getName]
    }
  }
  foreach driver $drivers {
    if {[dict exists $unannotated $driver]} {
      puts "skew parasitics: clock net [$net getName] has none in $::env(SPEF_IN)"
      exit 2
    }
  }
}
if {!$clock_nets} {
  puts "skew parasitics: the layout has no clock nets"
  exit 2
}

# TREES
set misses 0
set report [open $::env(REPORT_OUT) w]
puts $report [format "%-5s %-9s %9s %13s %8s %8s  %s" corner clock registers insertion_ns mean_ns skew_ns result]
set means {}
foreach corner [dict keys $corners] {
  foreach clock {clk_smp clk_mem clk_ring} {
    set arrivals [register_arrivals $clock $corner]
    set insertion [tcl::mathfunc::max {*}$arrivals]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
    dict set means $corner $clock [mean $arrivals]
    set pass [expr {$insertion <= [dict get $limits insertion] && $skew <= [dict get $limits skew]}]
    incr misses [expr {!$pass}]
    puts $report [format "%-5s %-9s %9d %13.3f %8.3f %8.3f  %s" $corner $clock [llength $arrivals] $insertion \
      [dict get $means $corner $clock] $skew [expr {$pass ? "PASS" : "FAIL"}]]
  }
}

# OFFSETS
# A lead is the mean register arrival of the pin's clock less the pin's own arrival. Each pin that misses is
# followed by its tree, from the clock port down, with the arrival at every stage.
proc edge_arrival {clock pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  # After an inverter the rising clock edge arrives as a fall, so either transition is taken.
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  return ""
}

proc tree_path {clock pin corner} {
  set block [ord::get_db_block]
  set stages [list [list $pin [[[$block findITerm $pin] getInst] getMaster]]]
  set net [[$block findITerm $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach term [$net getBTerms] {
        set stages [linsert $stages 0 [list [$term getName] port]]
      }
      break
    }
    set inst [$driver getInst]
    set stages [linsert $stages 0 [list [$driver getName] [$inst getMaster]]]
    # At a clock gate the clock input is taken, not the enable.
    set net NULL
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {$net eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        set net [$iterm getNet]
      }
    }
  }
  return [lmap stage $stages {
    lassign $stage name master
    set arrival [edge_arrival $clock $name $corner]
    if {$arrival ne ""} {
      set arrival [format %.3f $arrival]
    }
    if {$master ne "port"} {
      set master [$master getName]
    }
    format "      %8s  %-31s  %s" $arrival $master $name
  }]
}

puts $report ""
puts $report [format "%-5s %-58s %9s %8s %8s  %s" corner pin target_ns lead_ns error_ns result]
foreach corner [dict keys $corners] {
  dict for {pin entry} $offsets {
    set clock [dict get $entry clock]
    set arrival [pin_arrival $clock $pin $corner]
    if {$arrival eq ""} {
      puts $report [format "%-5s %-58s %9.3f %8s %8s  %s" $corner $pin [dict get $entry $corner] - - "FAIL (no $clock)"]
      incr misses
      continue
    }
    set lead [expr {[dict get $means $corner $clock] - $arrival}]
    set error [expr {$lead - [dict get $entry $corner]}]
    set pass [expr {abs($error) <= [dict get $limits offset]}]
    incr misses [expr {!$pass}]
    puts $report [format "%-5s %-58s %9.3f %8.3f %+8.3f  %s" $corner $pin [dict get $entry $corner] $lead $error \
      [expr {$pass ? "PASS" : "FAIL"}]]
    if {!$pass} {
      puts $report [format "      %8.3f  %-31s  %s" [dict get $means $corner $clock] "mean of registers" $clock]
      puts $report [join [tree_path $clock $pin $corner] \n]
    }
  }
}
puts $report ""
puts $report "misses $misses"
close $report
exit [expr {$misses ? 1 : 0}]
