source flow/clock_arrivals.tcl

# Early and late arrival of the clock's rising edge at a pin, or an empty list where it does not arrive.
proc pin_window {clock pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# Mean early, mid and late arrival of each clock at its registers, SRAMs left out, and the least and greatest
# mid arrival.
proc report_insertion {report corner} {
  set macros [macro_masters]
  foreach clock {clk_smp clk_mem clk_ring} {
    set early {}
    set late {}
    set mid {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
      set window [pin_window $clock [get_full_name $pin] $corner]
      if {![llength $window]} continue
      lappend early [lindex $window 0]
      lappend late [lindex $window 1]
      lappend mid [expr {([lindex $window 0] + [lindex $window 1]) / 2}]
    }
    set least [tcl::mathfunc::min {*}$mid]
    set most [tcl::mathfunc::max {*}$mid]
    set fields "registers %6d mean_ns %.4f early_ns %.4f late_ns %.4f min_ns %.4f max_ns %.4f spread_ns %.4f"
    puts $report [format "insertion %-8s $fields" $clock [llength $mid] [mean $mid] [mean $early] [mean $late] \
      $least $most [expr {$most - $least}]]
  }
}
