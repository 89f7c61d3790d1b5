proc bus_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc edge_range {edge from to} {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $micron}]
set middle [expr {$die_height / 2}]
set west_end [expr {$first_column - $::env(MACRO_HALO_SIDE)}]

# NORTH
# The pass-through corridor runs down the west zone, with pt_out at its north end and pt_in at its south end.
set_io_pin_constraint -pin_names [bus_bits pt_out 0 135] -region [edge_range top $core_x0 [expr {$west_end - 60}]]
set_io_pin_constraint -pin_names clk_mem -region [edge_range top [expr {$west_end - 40}] [expr {$west_end - 20}]]

# Band 0 takes its stream over its first macro column. The lower bands come down the two channels, the upper
# half of them down the first, each in a window of its own beside the channel.
set channel_centre {}
for {set channel 1} {$channel <= 2} {incr channel} {
  lappend channel_centre [expr {$first_column + ($channel - 1) * $column_pitch + ($macro_width + $column_pitch) / 2}]
}
set stream_window 120
set lower [expr {$band_count - 1}]
set first_channel_bands [expr {($lower + 1) / 2}]
dict for {band names} $bands {
  if {$band == 0} {
    set start [expr {$first_column + $macro_width / 2 - $stream_window / 2}]
  } else {
    set channel [expr {$band <= $first_channel_bands ? 0 : 1}]
    set order [expr {$band <= $first_channel_bands ? $band - 1 : $band - $first_channel_bands - 1}]
    set sharing [expr {$channel == 0 ? $first_channel_bands : $lower - $first_channel_bands}]
    set start [expr {[lindex $channel_centre $channel] + ($order - $sharing / 2.0) * $stream_window}]
  }
  set stream [concat [bus_bits pb_data [expr {32 * $band}] [expr {32 * $band + 31}]] "pb_valid\[$band\]" "pb_ready\[$band\]"]
  set_io_pin_constraint -pin_names $stream -region [edge_range top $start [expr {$start + $stream_window}]]
}

# SOUTH
set_io_pin_constraint -pin_names [bus_bits pt_in 0 135] -region [edge_range bottom $core_x0 [expr {$west_end - 60}]]

# EAST
# Each band's outputs leave at its own logic strip.
dict for {band names} $bands {
  set strip_bottom [expr {$core_y1 - ($band + 1) * $band_pitch + $macro_height + $::env(MACRO_HALO_PINS)}]
  set strip_top [expr {$core_y1 - $band * $band_pitch}]
  set outputs [concat [bus_bits dac_data [expr {24 * $band}] [expr {24 * $band + 23}]] "dac_valid\[$band\]"]
  set_io_pin_constraint -pin_names $outputs -region [edge_range right $strip_bottom $strip_top]
}

# WEST
# Clocks and resets enter at mid height, between the trajectory and ring ports above and the test ports below.
set entry {clk_smp clk_ring rst_smp_n rst_mem_n rst_ring_n}
set_io_pin_constraint -pin_names $entry -region [edge_range left [expr {$middle - 30}] [expr {$middle + 30}]]
set trajectory [concat [bus_bits traj_data 0 63] traj_valid traj_ready traj_epoch]
set_io_pin_constraint -pin_names $trajectory -region [edge_range left [expr {$middle + 40}] [expr {$middle + 400}]]
set ring [concat [bus_bits ring_in_data 0 15] ring_in_valid [bus_bits ring_out_data 0 15] ring_out_valid]
set_io_pin_constraint -pin_names $ring -region [edge_range left [expr {$middle + 420}] [expr {$middle + 600}]]
set test [concat scan_mode scan_en [bus_bits scan_in 0 15] [bus_bits scan_out 0 15]]
set_io_pin_constraint -pin_names $test -region [edge_range left [expr {$middle - 400}] [expr {$middle - 40}]]

place_pins -hor_layers $::env(PIN_LAYER_ACROSS) -ver_layers $::env(PIN_LAYER_UP) -min_distance 2 -min_distance_in_tracks

# Fixed pins are left alone by the pin step of placement.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
