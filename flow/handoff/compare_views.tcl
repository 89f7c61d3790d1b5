lassign $argv flat_report model_report tolerance

proc read_slacks {path label} {
  set slacks {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> kind name check value] && $kind eq $label} {
      dict set slacks "$name $check" $value
    }
  }
  close $file
  if {![dict size $slacks]} {
    puts "no $label figures in $path"
    exit 2
  }
  return $slacks
}

# The model is held to the flat slack without the credit for the clock path that the reference register shares.
set signed [read_slacks $flat_report slack]
set flat [read_slacks $flat_report unshared]
set model [read_slacks $model_report slack]
set failures 0
set largest 0.0
set where ""
puts [format "%-22s %9s %9s %9s %9s  %s" interface flat_ns credit_ns model_ns diff_ns result]
dict for {key expected} $flat {
  set got [expr {[dict exists $model $key] ? [dict get $model $key] : "missing"}]
  set credit -
  if {$expected eq "none" || $got eq "none" || $got eq "missing"} {
    set pass [expr {$expected eq $got}]
    set difference -
  } else {
    set credit [format %.4f [expr {[dict get $signed $key] - $expected}]]
    set difference [expr {$got - $expected}]
    set pass [expr {abs($difference) <= $tolerance}]
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set where $key
    }
    set difference [format %+.4f $difference]
  }
  incr failures [expr {!$pass}]
  puts [format "%-22s %9s %9s %9s %9s  %s" $key [dict get $signed $key] $credit $got $difference \
    [expr {$pass ? "PASS" : "FAIL"}]]
}
puts [format "largest difference %+.4f ns at %s, tolerance %.4f ns" $largest $where $tolerance]
puts "failures $failures"
exit [expr {$failures ? 1 : 0}]
