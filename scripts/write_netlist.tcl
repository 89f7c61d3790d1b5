# LAYOUT
if {[file extension $::env(LAYOUT_IN)] eq ".odb"} {
  read_db $::env(LAYOUT_IN)
} else {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_IN)
}

# PORTS
# Ports that the reference lacks are taken off, and the cells that drove them stay.
set removed 0
if {[info exists ::env(REMOVE_PORTS)]} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $::env(REMOVE_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
        break
      }
    }
  }
}
puts "removed $removed ports"

# PHYSICAL CELLS
# Fill, decap, tap and antenna cells carry no logic and have no simulation model, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
puts "left out [llength $physical] physical cell types"

if {[llength $physical]} {
  write_verilog -remove_cells $physical $::env(NETLIST_OUT)
} else {
  write_verilog $::env(NETLIST_OUT)
}
