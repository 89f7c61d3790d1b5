# PINS
# The pins are frozen at their release places, which the committed abstract holds. Each signal pin is placed from
# its shape there, on its own layer and at its own size, so that a new build cannot move one. The edge regions
# that first set them are described in the plan (section Floorplan).
set block [ord::get_db_block]
set abstract [open $::env(PIN_ABSTRACT)]
set pin ""
set use ""
set layer ""
set shapes {}
while {[gets $abstract line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1]; set use ""; set layer "" }
    USE { set use [lindex $words 1] }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$pin ne "" && $use eq "SIGNAL"} {
        dict lappend shapes $pin [list $layer {*}[lrange $words 1 4]]
      }
    }
    END {
      if {[lindex $words 1] eq $pin} { set pin "" }
    }
  }
}
close $abstract

set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $shapes $name] || [llength [dict get $shapes $name]] != 1} {
    utl::error FLW 906 "pin $name has no single shape in $::env(PIN_ABSTRACT)"
  }
  lassign [lindex [dict get $shapes $name] 0] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr placed
}
if {$placed != [dict size $shapes]} {
  utl::error FLW 908 "the abstract has [dict size $shapes] signal pins and the netlist $placed"
}
utl::info FLW 909 "$placed pins placed at their frozen places"

# Fixed pins are left alone by the pin step of placement.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
