read_db $::env(LAYOUT_IN)
set tech [ord::get_db_tech]

# VIA RESISTANCE
# The flow's RC script leaves its own per-cut values in the database, a tenth of the kit's and less, so each cut
# layer takes its resistance from the technology LEF again.
set layer ""
set lef [open $::env(TECH_LEF)]
foreach line [split [read $lef] "\n"] {
  if {[regexp {^LAYER (\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END (\S+)} $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set cut [$tech findLayer $layer]
    if {[$cut getType] eq "CUT"} {
      puts "via resistance $layer $ohms"
      $cut setResistance $ohms
    }
  }
}
close $lef

# EXTRACTION
extract_parasitics -ext_model_file $::env(RC_RULES)
set nominal $::env(SPEF_DIR)/nominal.spef
write_spef $nominal

# CORNERS
# The kit's rules are nominal. The slow and fast corners scale every capacitance by the factor given with the
# corner, through the SPEF's capacitance unit, and keep the nominal resistance.
foreach {corner factor} $::env(SPEF_CORNERS) {
  set in [open $nominal]
  set out [open $::env(SPEF_DIR)/$corner.spef.part w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
      puts $out "*C_UNIT [expr {$factor * $scale}] $unit"
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  file rename -force $::env(SPEF_DIR)/$corner.spef.part $::env(SPEF_DIR)/$corner.spef
  puts "spef $corner capacitance x $factor"
}
file delete $nominal
