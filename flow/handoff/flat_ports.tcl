source flow/handoff/arrivals.tcl
source flow/handoff/interfaces.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

# DESIGN
# The routed layout at one corner, with the hand-off parasitics and the mode's constraints as sign-off reads
# them. The parasitics come first, so that each budget's reference register is chosen on the routed wires,
# and again after the constraints, since their loads reach the timer only then.
define_corners $corner
foreach library [dict get $::env(CORNER_LIBERTY) $corner] {
  read_liberty $library
}
read_db $::env(LAYOUT_IN)
set ::clock_tree_built 1
read_spef $::env(SPEF_IN)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)

set report [open $::env(REPORT_OUT) w]
puts $report "corner $corner"
puts $report "mode $mode"

# INSERTION DELAY
# Register arrivals with the modelled driver on each clock port.
report_insertion $report $corner

# INTERFACES
# An output's budget ends at a reference register of the block, whose clock path it shares with the launching
# register, and the timer credits that common path. A chip's neighbours share none of the block's tree, so the
# slacks are given once more without the credit, which is what the model is held to.
report_interfaces $report slack
set sta_crpr_enabled 0
report_interfaces $report unshared
close $report
