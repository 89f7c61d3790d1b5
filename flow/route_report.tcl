set report_file $::env(REPORT_OUT)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_dir $::env(SRAM_DIR)

# DESIGN
# Corners carry the kit's names, so that the report's items read as the sign-off's.
define_corners slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
read_liberty -corner slow_1p08V_125C $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow_1p08V_125C $sram_dir/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner typ_1p20V_25C $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ_1p20V_25C $sram_dir/lib/${sram}_typ_1p20V_25C.lib
read_liberty -corner fast_1p32V_m40C $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast_1p32V_m40C $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(LAYOUT_IN)

puts "CONSTRAINTS $mode"
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)

set report [open $report_file w]
set block [ord::get_db_block]

# CONSTRAINED ENDPOINTS
# The timer also lists inputs that drive nothing, ends that only set_max_delay bounds (their hold is cut on
# purpose) and, in functional mode, which holds scan_en at 0, the scan data pins that shift mode times. Those
# are not counted.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
puts $text
set listed {}
set in_list 0
foreach line [split $text "\n"] {
  if {[regexp {unconstrained endpoints?\.} $line]} {
    set in_list 1
  } elseif {$in_list && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend listed $name
  } else {
    set in_list 0
  }
}
set unconstrained 0
foreach name $listed {
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"} continue
  if {$mode eq "func" && [string match */SCD $name]} continue
  with_output_to_variable bound {report_checks -to $name -path_delay max -format end -digits 3}
  if {[regexp {\((MET|VIOLATED)\)} $bound]} continue
  puts "unconstrained endpoint $name"
  incr unconstrained
}
set unclocked 0
regexp {There (?:are|is) (\d+) register/latch pins? with no clock} $text -> unclocked
puts $report "unconstrained_endpoints $unconstrained"
puts $report "unclocked_registers $unclocked"

# MACROS
# Each SRAM must be fixed, inside the core, on the 5 nm grid and clear of the others.
set core [$block getCoreArea]
set boxes {}
set illegal_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}
    && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]
    && [$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set legal 0
    }
  }
  lappend boxes $box
  if {!$legal} {
    puts "illegal macro [$inst getName] at [$box xMin] [$box yMin], [$inst getPlacementStatus]"
    incr illegal_macros
  }
}
puts $report "illegal_macros $illegal_macros"

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open_supplies < 20} {
        puts "unconnected supply [$iterm getName]"
      }
      incr open_supplies
    }
  }
}
puts $report "unconnected_supply_pins $open_supplies"

# UNROUTED NETS
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    if {$unrouted < 20} {
      puts "unrouted net [$net getName]"
    }
    incr unrouted
  }
}
puts $report "unrouted_nets $unrouted"

# SLACK
# One line a check, corner and path group; crossings and resets are bounded by set_max_delay and recovery
# checks, which the timer groups apart.
proc endpoint_slacks {group side corner} {
  with_output_to_variable text {
    report_checks -path_group [list $group] -path_delay $side -scene $corner -format end \
      -group_path_count 1000000 -endpoint_path_count 1 -digits 3
  }
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  return $slacks
}

puts $report [format "%-6s %-5s %-16s %-12s %9s %11s %9s %9s" slack mode corner group worst_ns tns_ns failing endpoints]
foreach {side check} {max setup min hold} {
  foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    foreach group {clk_smp clk_mem clk_ring {path delay} asynchronous} {
      set slacks [endpoint_slacks $group $side $corner]
      if {![llength $slacks]} continue
      set negative [lsearch -all -inline -regexp $slacks {^-}]
      set worst [tcl::mathfunc::min {*}$slacks]
      set tns [expr {[llength $negative] ? [tcl::mathop::+ {*}$negative] : 0.0}]
      puts $report [format "%-6s %-5s %-16s %-12s %9.3f %11.3f %9d %9d" $check $mode $corner \
        [string map {" " _} $group] $worst $tns [llength $negative] [llength $slacks]]
    }
  }
}
close $report

# WORST PATHS
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
  report_checks -path_delay max -scene $corner -group_path_count 5 -endpoint_path_count 1 -digits 3 \
    -fields {fanout slew capacitance} >> $report_file.paths
  report_checks -path_delay min -scene $corner -group_path_count 5 -endpoint_path_count 1 -digits 3 \
    >> $report_file.paths
}
