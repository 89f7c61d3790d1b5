# CLOCK ARRIVALS
# An arrival is taken midway between the early and the late edge, as the port budgets take it. SRAM clock pins
# are the scheduled offsets, so they are kept out of the register figures.
proc macro_masters {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

proc pin_arrival {clock pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc register_arrivals {clock corner} {
  set macros [macro_masters]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
    set arrival [pin_arrival $clock [get_full_name $pin] $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
