# moves rx0_data[0] 1 um along the west edge in a copy of the abstract
lassign $argv from to
set file [open $from]
set lines [split [read $file] "\n"]
close $file
set pin ""
set moved 0
set result {}
foreach line $lines {
  regexp {^  PIN (\S+)} $line -> pin
  if {$pin eq "rx0_data\[0\]" && [regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent left bottom right top]} {
    set line "$indent$left [expr {$bottom + 1.0}] $right [expr {$top + 1.0}] ;"
    incr moved
  }
  lappend result $line
}
if {$moved != 1} {
  error "move_pin: found $moved shapes of rx0_data\[0\]"
}
set file [open $to w]
puts -nonewline $file [join $result "\n"]
close $file
