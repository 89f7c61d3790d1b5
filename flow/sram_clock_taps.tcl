# SRAM CLOCK TREES
# Each clock's SRAM pins get a tree of their own, fed from the clock port beside the register tree. The lead of
# that tree over the mean register arrival is then set by delay at the root of the later tree.
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set root_master [$db findMaster $::env(SRAM_CLOCK_ROOT_CELL)]

# SPARE FLIP-FLOPS
# The tree has reached the spare flip-flops, so they are kept from repair from here on.
set protected 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_flop$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr protected
  }
}
utl::info FLW 944 "$protected spare flip-flops kept from repair"

set sram_nets {}
foreach clock {clk_smp clk_mem} {
  set port_net [[$block findBTerm $clock] getNet]
  set root [odb::dbInst_create $block $root_master "sram_${clock}_root"]
  set net [odb::dbNet_create $block "sram_${clock}"]
  $net setSigType CLOCK
  [$root findITerm A] connect $port_net
  [$root findITerm X] connect $net
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$root_master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$root_master getHeight])}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  dict set sram_nets $clock $net
}

foreach entry $::sram_clock_pins {
  lassign $entry name pin clock
  if {![dict exists $sram_nets $clock]} {
    utl::error FLW 941 "$name/$pin was on $clock, which has no SRAM tree"
  }
  [[$block findInst $name] findITerm $pin] connect [dict get $sram_nets $clock]
}

# The tree options are the register trees' own (CTS_ARGS where the tool sets it).
set tree_options [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]
if {[info exists ::env(CTS_ARGS)]} {
  set tree_options $::env(CTS_ARGS)
}
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_options -clk_nets [lmap net [dict values $sram_nets] {$net getName}]
detailed_placement
estimate_parasitics -placement

# LEAD OVER THE REGISTERS
# Leads are measured at the slow corner, as the schedule gives them. Buffers at the root of the register tree
# make the SRAMs earlier, and buffers at the root of the SRAM tree make them later, until the lead is within
# the tolerance or half a buffer's delay of its target.
source [file join [file dirname [info script]] clock_arrivals.tcl]

proc sram_lead {clock pins corner} {
  set arrivals [lmap pin $pins {pin_arrival $clock $pin $corner}]
  return [expr {[mean [register_arrivals $clock $corner]] - [mean $arrivals]}]
}

set delay_master $::env(SRAM_CLOCK_DELAY_CELL)
foreach {clock lead_name} {clk_smp SRAM_READ_CLOCK_LEAD clk_mem SRAM_WRITE_CLOCK_LEAD} {
  set target $::env($lead_name)
  set sram_root [$block findInst "sram_${clock}_root"]
  set pins [lmap entry $::sram_clock_pins {
    lassign $entry name pin pin_clock
    if {$pin_clock ne $clock} continue
    string cat $name / $pin
  }]

  set port_net [[$block findBTerm $clock] getNet]
  set lead [sram_lead $clock $pins slow]
  set short [expr {$lead < $target}]
  set step_size 0.0
  for {set step 0} {$step < $::env(SRAM_CLOCK_MAX_STEPS)} {incr step} {
    utl::info FLW 943 [format "%s SRAM lead %.3f ns, target %.3f ns" $clock $lead $target]
    set error [expr {abs($lead - $target)}]
    if {$error <= $::env(SRAM_CLOCK_LEAD_TOLERANCE) || $error <= $step_size / 2 || ($lead < $target) != $short} break
    if {$short} {
      set loads {}
      foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $sram_root} {
          lappend loads [$iterm getName]
        }
      }
      insert_buffer -buffer_cell $delay_master -load_pins $loads -buffer_name "${clock}_register_delay" \
        -net_name "${clock}_register_delay"
    } else {
      insert_buffer -buffer_cell $delay_master -load_pins [list [$sram_root getName]/A] \
        -buffer_name "${clock}_sram_delay" -net_name "${clock}_sram_delay"
    }
    detailed_placement
    estimate_parasitics -placement
    set previous $lead
    set lead [sram_lead $clock $pins slow]
    set step_size [expr {abs($lead - $previous)}]
  }
}

# TIMING REPAIR
# Port budgets now count from the mean register arrival, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
