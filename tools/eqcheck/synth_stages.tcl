# The flow's script runs unchanged, and synthesize also writes its inner stages for the checker.
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::env(SYNTH_STAGES)
}

source [file join [file dirname [info script]] .. synth.tcl]
