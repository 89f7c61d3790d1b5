# SPARE FLIP-FLOP CLOCKS
# The spare flip-flops are shared between the scan clocks by register count. Each register counts towards the
# spare flip-flop nearest to it, and each smaller domain takes the spares that most of its registers are nearest
# to, so that they stand beside its logic. The largest domain takes the rest. Every clock pin goes on its
# domain's port net, ahead of any clock gate, and the tree builder then reaches it as a balanced sink.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_flop$} [$inst getName]]} {
    lappend spare_flops [list [$inst getName] $inst]
  }
}
set spare_flops [lmap entry [lsort -dictionary -index 0 $spare_flops] {lindex $entry 1}]
if {![llength $spare_flops]} {
  utl::error FLW 960 "no spare flip-flops to clock"
}

set domains {}
foreach {clock count} $::env(SCAN_CHAINS) {
  dict set domains $clock {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {[dict exists $domains $clock]} {
    dict lappend domains $clock $inst
  }
}

# Shares by largest remainder.
set total 0
dict for {clock members} $domains {
  incr total [llength $members]
}
set spare_count [llength $spare_flops]
set shares {}
set remainders {}
set given 0
dict for {clock members} $domains {
  set exact [expr {double([llength $members]) * $spare_count / $total}]
  dict set shares $clock [expr {int($exact)}]
  lappend remainders [list $clock [expr {$exact - int($exact)}]]
  incr given [expr {int($exact)}]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $spare_count} break
  dict incr shares [lindex $entry 0]
  incr given
}

# Registers of each domain nearest to each spare flip-flop.
set spare_places [lmap inst $spare_flops {$inst getLocation}]
set nearest {}
dict for {clock members} $domains {
  foreach inst $members {
    lassign [$inst getLocation] x y
    set best 0
    set best_distance inf
    set index 0
    foreach place $spare_places {
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    dict incr nearest "$clock,$best"
  }
}

set order [lsort -integer -index 1 [lmap {clock members} $domains {list $clock [llength $members]}]]
set largest [lindex $order end 0]
set clock_of_spare {}
foreach entry [lrange $order 0 end-1] {
  set clock [lindex $entry 0]
  set scored {}
  for {set index 0} {$index < $spare_count} {incr index} {
    if {[dict exists $clock_of_spare $index]} continue
    set score 0
    if {[dict exists $nearest "$clock,$index"]} {
      set score [dict get $nearest "$clock,$index"]
    }
    lappend scored [list $index $score]
  }
  foreach entry [lrange [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $scored]] 0 [dict get $shares $clock]-1] {
    dict set clock_of_spare [lindex $entry 0] $clock
  }
}
for {set index 0} {$index < $spare_count} {incr index} {
  if {![dict exists $clock_of_spare $index]} {
    dict set clock_of_spare $index $largest
  }
}

set report [open $::env(REPORTS_DIR)/spare_clocks.txt w]
for {set index 0} {$index < $spare_count} {incr index} {
  set inst [lindex $spare_flops $index]
  set clock [dict get $clock_of_spare $index]
  set score 0
  if {[dict exists $nearest "$clock,$index"]} {
    set score [dict get $nearest "$clock,$index"]
  }
  [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
  puts $report [format "%-16s %-9s %5d" [$inst getName] $clock $score]
}
close $report
dict for {clock share} $shares {
  utl::info FLW 961 "$share spare flip-flops on $clock, which has [llength [dict get $domains $clock]] registers"
}
