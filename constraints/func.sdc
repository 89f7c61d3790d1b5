# CLOCKS
# The speed grade's own SDC sets clk_smp_period before it reads this file.
if {![info exists clk_smp_period]} {
  set clk_smp_period 7.820
}
create_clock -name clk_smp -period $clk_smp_period [get_ports clk_smp]
set_clock_uncertainty -setup 0.23 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

create_clock -name clk_mem -period 10.000 [get_ports clk_mem]
set_clock_uncertainty -setup 0.30 [get_clocks clk_mem]
set_clock_uncertainty -hold 0.05 [get_clocks clk_mem]

create_clock -name clk_ring -period 40.000 [get_ports clk_ring]
set_clock_uncertainty -setup 0.30 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# TEST CONTROLS
# Functional mode holds both test controls low, which selects the reset synchronisers and the functional data
# inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# CLK_SMP INTERFACES
set smp_edge [at_mean_arrival clk_smp]

set trajectory_inputs [get_ports {traj_data[*] traj_valid traj_epoch}]
set_input_delay {*}$smp_edge -max 3.9 $trajectory_inputs
set_input_delay {*}$smp_edge -min 0.0 $trajectory_inputs
set_output_delay {*}$smp_edge -max 3.9 [get_ports traj_ready]
set_output_delay {*}$smp_edge -min 0.0 [get_ports traj_ready]

set band_outputs [get_ports {dac_data[*] dac_valid[*]}]
set_output_delay {*}$smp_edge -max 3.5 $band_outputs
set_output_delay {*}$smp_edge -min 0.0 $band_outputs

# CLK_MEM INTERFACES
set mem_edge [at_mean_arrival clk_mem]

set playback_inputs [get_ports {pb_data[*] pb_valid[*]}]
set_input_delay {*}$mem_edge -max 4.5 $playback_inputs
set_input_delay {*}$mem_edge -min 0.0 $playback_inputs
set_output_delay {*}$mem_edge -max 4.5 [get_ports {pb_ready[*]}]
set_output_delay {*}$mem_edge -min 0.0 [get_ports {pb_ready[*]}]

set_input_delay {*}$mem_edge -max 5.0 [get_ports {pt_in[*]}]
set_input_delay {*}$mem_edge -min 0.0 [get_ports {pt_in[*]}]
set_output_delay {*}$mem_edge -max 5.0 [get_ports {pt_out[*]}]
set_output_delay {*}$mem_edge -min 0.0 [get_ports {pt_out[*]}]

# CLK_RING INTERFACE
set ring_edge [at_mean_arrival clk_ring]

set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_edge -max 16.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_edge -max 16.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# SCAN PORTS
# scan_in reaches only the scan data pins, which scan_en at 0 deselects, so its paths are cut in this mode.
set_false_path -from [get_ports {scan_in[*]}]

# RESETS
# A reset port is asserted asynchronously and reaches only its synchroniser here, so it is bounded by its own
# period with the hold check cut.
set_max_delay -ignore_clock_latency $clk_smp_period -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]
set_max_delay -ignore_clock_latency 10.000 -from [get_ports rst_mem_n]
set_false_path -hold -from [get_ports rst_mem_n]
set_max_delay -ignore_clock_latency 40.000 -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# CROSSINGS
# The three clocks are asynchronous. Gray counts and handshakes cross through two-flop synchronisers, so each
# crossing is bounded by the shorter period with its hold check cut. clk_smp is the shorter at either grade.
set_max_delay -ignore_clock_latency $clk_smp_period -from [get_clocks clk_smp] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_mem]
set_max_delay -ignore_clock_latency $clk_smp_period -from [get_clocks clk_mem] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_smp]
set_max_delay -ignore_clock_latency $clk_smp_period -from [get_clocks clk_smp] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency $clk_smp_period -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_max_delay -ignore_clock_latency 10.000 -from [get_clocks clk_mem] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency 10.000 -from [get_clocks clk_ring] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_mem]
