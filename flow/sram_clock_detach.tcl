# SRAM CLOCK PINS
# The SRAM clock pins are taken off their nets before the tree is built, so that the tree balances the registers
# alone. They are hung on earlier taps of the finished tree by sram_clock_taps.tcl, which reads this list.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 940 "[llength $::sram_clock_pins] SRAM clock pins held apart from the tree"
