# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# SCAN PORTS
# Chains 0 to 12 run on clk_smp, 13 and 14 on clk_mem and 15 on clk_ring, as the stitch builds them.
proc scan_ports {name first last} {
  set ports {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend ports [get_ports "$name\[$index\]"]
  }
  return $ports
}

foreach {clock first last} {clk_smp 0 12 clk_mem 13 14 clk_ring 15 15} {
  set edge [at_mean_arrival $clock]
  set_input_delay {*}$edge -max 16.0 [scan_ports scan_in $first $last]
  set_input_delay {*}$edge -min 0.0 [scan_ports scan_in $first $last]
  set_output_delay {*}$edge -max 16.0 [scan_ports scan_out $first $last]
  set_output_delay {*}$edge -min 0.0 [scan_ports scan_out $first $last]
}
