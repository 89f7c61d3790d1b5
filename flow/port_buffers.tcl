# PORT BUFFERS
# Every port that switches must meet a buffer of its own. The placer buffers most ports, but not all of them, and
# before the scan chains are stitched, so each signal port without a buffer of its own gets one here. All port
# buffers are then kept from repair, which otherwise folds some of them into the logic behind.
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [$db findMaster $::env(PORT_BUFFER_CELL)]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]

set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set buffer [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set inner [odb::dbNet_create $block "${name}_inner"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  $buffer setDoNotTouch 1
  incr kept
}
utl::info FLW 925 "$added port buffers added, $kept port buffers kept from repair"
