# INTERFACES
# Name, clock, direction and ports of each interface, as the mode's constraints budget them. In shift mode
# traj_ready follows rst_smp_n through no register, so its interface has no clocked path and reads none.
set functional {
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
set interfaces [dict create func $functional shift [concat $functional {
  scan_en_smp     clk_smp  in  {scan_en}
  scan_en_mem     clk_mem  in  {scan_en}
  scan_en_ring    clk_ring in  {scan_en}
}]]

# Each scan chain is budgeted on its own clock.
set listed [dict get $interfaces shift]
foreach {clock first last} {clk_smp 0 12 clk_mem 13 14 clk_ring 15 15} {
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend listed scan_in_$chain $clock in [list "scan_in\[$chain\]"]
    lappend listed scan_out_$chain $clock out [list "scan_out\[$chain\]"]
  }
}
dict set interfaces shift $listed
set interfaces [dict get $interfaces $::env(MODE)]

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
