# takes 30 ps off the setup constraint of dsa_ready in the given models
foreach path $argv {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set pin ""
  set type ""
  set eased 0
  set result {}
  foreach line $lines {
    regexp {^    pin\("(.*)"\)} $line -> pin
    regexp {timing_type : (\w+);} $line -> type
    if {$pin eq "dsa_ready" && $type eq "setup_rising" && [regexp {^(\s+values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
      set line "$head[format %.3f [expr {$value - 30.0}]]$tail"
      incr eased
    }
    lappend result $line
  }
  if {$eased == 0} {
    error "ease_setup: no setup arc of dsa_ready in $path"
  }
  set file [open $path w]
  puts -nonewline $file [join $result "\n"]
  close $file
}
