set dir $::env(CHECK_DIR)
set view $::env(CHECK_VIEW)
set tolerance $::env(CHECK_TOLERANCE_PS)
foreach lib $::env(CHECK_CELL_LIBS) {
  read_liberty $lib
}
read_liberty -max $::env(CHECK_MODEL_MAX)
read_liberty -min $::env(CHECK_MODEL_MIN)
read_verilog $dir/wrapper.v
link_design $::env(CHECK_TOP)
source $dir/wrapper.sdc
set_propagated_clock [all_clocks]

# worst slack of each port, model against flat layout

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

set report [open $dir/compare.txt w]
set failures 0
proc note {line} {
  global report
  puts $line
  puts $report $line
}

note [format "%-24s %-6s %-6s %10s %10s %8s" port dir check flat model diff]
set file [open $dir/flat.txt]
set rows [split [string trim [read $file]] "\n"]
close $file
set compared 0
set worst 0.0
set worst_row ""
set missing {}
set over {}
foreach row $rows {
  lassign $row name direction check flat
  set port [get_ports $name]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set side [dict get {setup max hold min} $check]
  set model ""
  foreach path_end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {!([$path_end is_check] || [$path_end is_output_delay])} {
      continue
    }
    if {$model eq "" || [$path_end slack] < $model} {
      set model [$path_end slack]
    }
  }
  if {$model ne ""} {
    set model [ps $model]
  } else {
    set model "-"
  }
  if {$flat eq "-" && $model eq "-"} {
    continue
  }
  if {$flat eq "-" || $model eq "-"} {
    lappend missing "$name $check (flat $flat, model $model)"
    note [format "%-24s %-6s %-6s %10s %10s %8s  FAIL" $name $direction $check $flat $model -]
    continue
  }
  incr compared
  set difference [expr {$model - $flat}]
  set flag ""
  if {abs($difference) > $tolerance} {
    lappend over "$name $check [format %+.1f $difference]"
    set flag "  FAIL"
  }
  if {abs($difference) >= abs($worst)} {
    set worst $difference
    set worst_row "$name $check"
  }
  note [format "%-24s %-6s %-6s %10s %10s %+8.2f%s" $name $direction $check $flat $model $difference $flag]
}

note ""
if {[llength $missing]} {
  note "FAIL  $view: [llength $missing] port checks timed in one of flat and model alone: [join [lrange $missing 0 9] {; }]"
  incr failures
}
if {$compared == 0} {
  note "FAIL  $view: no port compared"
  incr failures
}
if {[llength $over]} {
  note "FAIL  $view: [llength $over] port checks more than $tolerance ps from the flat layout: [join [lrange $over 0 9] {; }]"
  incr failures
} else {
  note [format "pass  %s: %d port checks within %s ps of the flat layout, largest difference %+.2f ps (%s)" \
    $view $compared $tolerance $worst $worst_row]
}
close $report
exit [expr {$failures > 0}]
