set database $::env(LAYOUT_IN)
set report_file $::env(REPORT_OUT)
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_dir $::env(SRAM_DIR)

# DESIGN
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
read_db $database
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# SLACK BY CLOCK
# Clocks are still ideal here, so the figures leave out the tree and its skew.
proc endpoint_slacks {group side scene} {
  with_output_to_variable text {
    report_checks -path_group [list $group] -path_delay $side -scene $scene -format end -group_path_count 1000000 \
      -endpoint_path_count 1
  }
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  return $slacks
}

set report [open $report_file w]
foreach {side scene title} {max slow "setup, slow corner" min fast "hold, fast corner, before hold repair"} {
  puts $report "# $title, placement parasitics, ideal clocks"
  puts $report [format "%-12s %9s %11s %9s %9s" group worst_ns tns_ns failing endpoints]
  # Crossings and resets are bounded by set_max_delay and recovery checks, which the timer groups apart.
  foreach group {clk_smp clk_mem clk_ring {path delay} asynchronous} {
    set slacks [endpoint_slacks $group $side $scene]
    set negative [lsearch -all -inline -regexp $slacks {^-}]
    set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 0.0}]
    set tns [expr {[llength $negative] ? [tcl::mathop::+ {*}$negative] : 0.0}]
    puts $report [format "%-12s %9.3f %11.3f %9d %9d" [string map {" " _} $group] $worst $tns \
      [llength $negative] [llength $slacks]]
  }
  puts $report ""
}
close $report

# WORST PATHS
foreach clock {clk_smp clk_mem} {
  report_checks -path_group $clock -scene slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout slew capacitance} -digits 3 >> $report_file
}
report_checks -path_group clk_smp -path_delay min -scene fast -group_path_count 5 -digits 3 >> $report_file
