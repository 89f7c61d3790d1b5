# The fix's two risk paths at one corner and mode, with the hand-off parasitics of that corner: the strobe's
# port path to the copy clock gate's enable (setup), and the new register's D (hold).
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set corner $::env(CORNER)
set sram_corner [string map {m40C m55C} $corner]

define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty -corner $corner $::env(SRAM_DIR)/lib/${sram}_$sram_corner.lib
read_db $::env(LAYOUT_IN)
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)

set report [open $::env(REPORT_OUT) w]
set gate_enable [get_pins decoder.copy_gate.gate/GATE]
set register_d [get_pins $::env(PREVIOUS_REGISTER)/D]
foreach {name pin} [list "copy gate enable" $gate_enable "strobe_previous D" $register_d] {
  puts $report [format "%-18s %s %-5s setup %7.3f  hold %7.3f" $name $corner $::env(MODE) \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $report
report_checks -through $gate_enable -path_delay max -format full_clock_expanded
report_checks -to $register_d -path_delay min -format full_clock_expanded
