# DESIGN
define_corners {*}[dict keys $::env(CORNER_LIBERTY)]
dict for {corner libraries} $::env(CORNER_LIBERTY) {
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}
read_db $::env(LAYOUT_IN)
proc read_parasitics {} {
  foreach corner [dict keys $::env(CORNER_LIBERTY)] {
    read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
  }
}

# CONSTRAINTS
# Parasitics are read before and after the constraints, as for the flat timing.
set ::clock_tree_built 1
read_parasitics
puts "CONSTRAINTS $::env(SDC_IN)"
read_sdc $::env(SDC_IN)
puts "CONSTRAINTS READ"
set_propagated_clock [all_clocks]
read_parasitics

# SLACK
# Worst slack, total negative slack and endpoints of each check, corner and path group, then every endpoint's
# slack, so that a budget moved on a single port shows too.
set report [open $::env(REPORT_OUT) w]
set endpoints {}
foreach side {max min} {
  foreach corner [dict keys $::env(CORNER_LIBERTY)] {
    foreach group {clk_smp clk_mem clk_ring {path delay} asynchronous} {
      with_output_to_variable text {
        report_checks -path_group [list $group] -path_delay $side -scene $corner -format end \
          -group_path_count 1000000 -endpoint_path_count 1 -digits 4
      }
      set slacks {}
      foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s.*\s(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> endpoint slack]} {
          lappend slacks $slack
          lappend endpoints "$side $corner $endpoint $slack"
        }
      }
      if {![llength $slacks]} continue
      set negative [lsearch -all -inline -regexp $slacks {^-}]
      set worst [tcl::mathfunc::min {*}$slacks]
      set tns [tcl::mathop::+ 0.0 {*}$negative]
      puts $report [format "%-3s %-16s %-12s worst %9.4f tns %11.4f endpoints %6d" $side $corner \
        [string map {" " _} $group] $worst $tns [llength $slacks]]
    }
  }
}
puts $report [join [lsort $endpoints] "\n"]
close $report
