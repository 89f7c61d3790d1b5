# The writer's own first line names the program and its build, so it is replaced by ours. That keeps the views
# equal between tool builds that time them alike.
proc mark_generated {path line} {
  set file [open $path]
  set text [read $file]
  close $file
  set first [string first "\n" $text]
  if {[string match "*generated-by*" [string range $text 0 $first]]} {
    set text [string range $text [expr {$first + 1}] end]
  }
  set file [open $path w]
  puts -nonewline $file "$line\n$text"
  close $file
}
