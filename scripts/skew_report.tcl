set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_dir $::env(SRAM_DIR)
set corners {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}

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
# A lead is the mean register arrival of the pin's clock less the pin's own arrival.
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
  }
}
puts $report ""
puts $report "misses $misses"
close $report
exit [expr {$misses ? 1 : 0}]
