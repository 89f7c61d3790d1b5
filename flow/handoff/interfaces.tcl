# INTERFACES
# Name, clock, direction and ports of each interface, as the functional constraints budget them.
set interfaces {
  trajectory_in   clk_smp  in  {traj_data[*] traj_valid traj_epoch}
  trajectory_out  clk_smp  out {traj_ready}
  band_out        clk_smp  out {dac_data[*] dac_valid[*]}
  playback_in     clk_mem  in  {pb_data[*] pb_valid[*]}
  playback_out    clk_mem  out {pb_ready[*]}
  passthrough_in  clk_mem  in  {pt_in[*]}
  passthrough_out clk_mem  out {pt_out[*]}
  ring_in         clk_ring in  {ring_in_data[*] ring_in_valid}
  ring_out        clk_ring out {ring_out_data[*] ring_out_valid}
}

# Worst slack of the interface's paths in its own clock's group, or "none" where no path is timed.
proc interface_slack {clock direction ports side} {
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  with_output_to_variable text {
    report_checks $option [get_ports $ports] -path_group [list $clock] -path_delay $side -format end \
      -group_path_count 1 -endpoint_path_count 1 -digits 4
  }
  set worst none
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      set worst [expr {$worst eq "none" ? $slack : min($worst, $slack)}]
    }
  }
  return $worst
}

proc report_interfaces {report label} {
  foreach {name clock direction ports} $::interfaces {
    foreach {side check} {max setup min hold} {
      set slack [interface_slack $clock $direction $ports $side]
      puts $report [format "%s %-15s %-5s %s" $label $name $check \
        [expr {$slack eq "none" ? $slack : [format %.4f $slack]}]]
    }
  }
}
