# CLOCKS
# The tester runs every clock at the shift period.
create_clock -name clk_smp -period 40.000 [get_ports clk_smp]
set_clock_uncertainty -setup 0.30 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

create_clock -name clk_mem -period 40.000 [get_ports clk_mem]
set_clock_uncertainty -setup 0.30 [get_clocks clk_mem]
set_clock_uncertainty -hold 0.05 [get_clocks clk_mem]

create_clock -name clk_ring -period 40.000 [get_ports clk_ring]
set_clock_uncertainty -setup 0.30 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# TEST CONTROLS
# Shift mode holds scan_mode high, which hands the reset ports straight to the registers. scan_en stays timed
# so that both shift and capture paths are checked.
set_case_analysis 1 [get_ports scan_mode]

source constraints/common.sdc

# CLK_SMP INTERFACES
set smp_edge [at_mean_arrival clk_smp]

set smp_inputs [get_ports {traj_data[*] traj_valid traj_epoch}]
set_input_delay {*}$smp_edge -max 16.0 $smp_inputs
set_input_delay {*}$smp_edge -min 0.0 $smp_inputs
set smp_outputs [get_ports {traj_ready dac_data[*] dac_valid[*]}]
set_output_delay {*}$smp_edge -max 16.0 $smp_outputs
set_output_delay {*}$smp_edge -min 0.0 $smp_outputs

# CLK_MEM INTERFACES
set mem_edge [at_mean_arrival clk_mem]

set mem_inputs [get_ports {pb_data[*] pb_valid[*] pt_in[*]}]
set_input_delay {*}$mem_edge -max 16.0 $mem_inputs
set_input_delay {*}$mem_edge -min 0.0 $mem_inputs
set mem_outputs [get_ports {pb_ready[*] pt_out[*]}]
set_output_delay {*}$mem_edge -max 16.0 $mem_outputs
set_output_delay {*}$mem_edge -min 0.0 $mem_outputs

# CLK_RING INTERFACE
set ring_edge [at_mean_arrival clk_ring]

set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_edge -max 16.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_edge -max 16.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# SCAN ENABLE
# scan_en reaches the registers and clock gates of every domain, so it carries one budget for each clock.
set_input_delay {*}$smp_edge -max 16.0 [get_ports scan_en]
set_input_delay {*}$smp_edge -min 0.0 [get_ports scan_en]
set_input_delay {*}$mem_edge -max 16.0 -add_delay [get_ports scan_en]
set_input_delay {*}$mem_edge -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_edge -max 16.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_edge -min 0.0 -add_delay [get_ports scan_en]

# RESETS
# With scan_mode high a reset port drives its registers directly and is still asserted asynchronously, so it
# is bounded by the shift period with the hold check cut.
set_max_delay -ignore_clock_latency 40.000 -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]
set_max_delay -ignore_clock_latency 40.000 -from [get_ports rst_mem_n]
set_false_path -hold -from [get_ports rst_mem_n]
set_max_delay -ignore_clock_latency 40.000 -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# CROSSINGS
# No chain crosses a clock, but capture paths still cross between the asynchronous clocks. Each crossing is
# bounded by the shift period with its hold check cut.
set_max_delay -ignore_clock_latency 40.000 -from [get_clocks clk_smp] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_mem]
set_max_delay -ignore_clock_latency 40.000 -from [get_clocks clk_mem] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_smp]
set_max_delay -ignore_clock_latency 40.000 -from [get_clocks clk_smp] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency 40.000 -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_max_delay -ignore_clock_latency 40.000 -from [get_clocks clk_mem] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency 40.000 -from [get_clocks clk_ring] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_mem]
