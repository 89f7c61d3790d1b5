# SCAN SWAP
# Every sg13g2_dfrbp_1 becomes an sg13g2_sdfrbp_1 of the same name. This must run before the power grid,
# since replacing cells after it crashes on this kit. Until the chains are stitched each SCD reads the
# register's own Q, so that no input floats.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $::env(SCAN_FLOP)]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_dfrbp_1"} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  set output [$scan_inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$scan_inst findITerm SCD] connect [$output getNet]
  [$scan_inst findITerm SCE] connect $scan_enable
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}
utl::info FLW 910 "Swapped $swapped registers to $::env(SCAN_FLOP)"

set plain 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  utl::warn FLW 911 "$plain registers have no scan twin and stay off the chains"
}
