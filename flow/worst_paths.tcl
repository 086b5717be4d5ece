# Run it with one corner loaded: setup is reported at the slow corner and hold at the fast one.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
package require json

if {[llength $::env(CORNERS)] != 1} {
  error "worst paths: load one corner, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
set corner_name [dict get {slow SS fast FF} $corner]
set check [dict get {slow setup fast hold} $corner]
set mode $::env(WORST_MODE)
set clocks [dict get {func {clk_ln clk_h clk_q clk_dsa clk_dsb st_clk} shift {test_clk}} $mode]
set sdc [file dirname [file dirname [file normalize [info script]]]]/constraints/$mode.sdc

set odb $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(WORST_ODB)] && $::env(WORST_ODB) ne ""} {
  set odb $::env(WORST_ODB)
}
read_db $odb

source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $sdc
# in shift mode the scan flops behind the steering unit's clock gates are timed only with
# scan_en's case value on the flops' SE pins
if {$mode eq "shift"} {
  source [file dirname [file dirname [file normalize [info script]]]]/flow/shift_case.tcl
  shift_case_on_scan_flops
}
set_propagated_clock [all_clocks]

if {[info exists ::env(WORST_CASE)] && $::env(WORST_CASE) ne ""} {
  source $::env(WORST_CASE)
}

# parasitics
# The SPEF of this corner is taken where the flow wrote one per corner. A warning while it is
# read means wires left out, which would show the paths early, so it fails the report.
set stem [file rootname $odb]
set spef ""
foreach candidate [list ${stem}_$corner.spef $stem.spef] {
  if {[file exists $candidate]} {
    set spef $candidate
    break
  }
}
if {$spef eq ""} {
  error "worst paths: no SPEF beside $odb"
}
utl::teeStringBegin
read_spef $spef
set spef_warnings [regexp -all -line {^\[WARNING (EST-|STA-|ORD-)} [utl::teeStringEnd]]
if {$spef_warnings > 0} {
  error "worst paths: $spef_warnings warnings while reading [file tail $spef]"
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc value {path key default} {
  return [expr {[dict exists $path $key] ? [dict get $path $key] : $default}]
}

proc microns {point other} {
  return [expr {(abs([dict get $point x] - [dict get $other x]) + abs([dict get $point y] - [dict get $other y])) * 1e6}]
}

proc pin_or_port {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports $name]
  }
  return $object
}

# The JSON report leaves out the clock edges and the uncertainty, so they are read from a
# text report of the same path. The JSON arrivals along the launching clock and the data path
# count from the launch edge, which only the path's data arrival time includes; the capture
# clock's arrival leaves its edge out.
proc clock_terms {min_max start end} {
  sta::redirect_string_begin
  report_checks -path_delay $min_max -through [pin_or_port $start] -to [pin_or_port $end] \
    -format full_clock -digits 3
  set text [sta::redirect_string_end]
  set edges [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock \S+ \((?:rise|fall) edge\)} $text]
  set launch_edge [expr {[llength $edges] == 4 ? [lindex $edges 1] : 0.0}]
  set capture_edge [expr {[llength $edges] ? [format %.0f [lindex $edges end]] : "-"}]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty]} {
    set uncertainty 0.0
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "worst paths: no slack in the report from $start to $end"
  }
  return [list $launch_edge $capture_edge [expr {abs($uncertainty)}] $slack]
}

# one report_checks in JSON per clock, worst of its path groups
set min_max [dict get {setup max hold min} $check]
set report [open $::env(WORST_REPORT) w]
puts $report "$mode mode ([file tail $sdc]), $corner_name corner, worst $check path per capturing clock"
puts $report "database [file tail $odb], parasitics [file tail $spef], propagated clocks, times in ps"
puts $report "slack, clock edges and uncertainty from the text report, other times from the JSON report (4 significant digits)"
set failures 0
foreach clock $clocks {
  puts $report ""
  sta::redirect_string_begin
  report_checks -path_delay $min_max -to [get_clocks $clock] -group_path_count 1 -format json -digits 6
  set text [sta::redirect_string_end]
  if {[catch {dict get [json::json2dict [string range $text [string first "\{" $text] end]] checks} paths]} {
    puts "worst paths: report of $clock unreadable: $paths"
    puts $report "$clock: report unreadable"
    incr failures
    continue
  }
  if {[llength $paths] == 0} {
    if {$clock eq "st_clk"} {
      puts $report "$clock $check: captures no path"
      continue
    }
    puts "worst paths: no $check path to $clock"
    puts $report "$clock $check: NO PATH"
    incr failures
    continue
  }
  set worst [lindex [lsort -real -index 1 [lmap path $paths {list $path [dict get $path slack]}]] 0 0]

  set launch_clock [lindex [value $worst source_clock_path {}] end]
  set capture_clock [lindex [value $worst target_clock_path {}] end]
  set points [dict get $worst source_path]
  set type [dict get $worst type]
  set latency_ignored [expr {$type eq "path_delay"}]
  set slack [ps [dict get $worst slack]]
  lassign [clock_terms $min_max [dict get [lindex $points 0] pin] [dict get [lindex $points end] pin]] \
    launch_edge capture_edge uncertainty text_slack
  if {abs($text_slack - $slack) > max(0.1, abs($slack) * 1e-3)} {
    error "worst paths: $clock slack [format %.1f $slack] in JSON but $text_slack in text"
  }
  set slack $text_slack

  # clock arrivals without their edges
  if {$launch_clock eq ""} {
    set launch_time [dict get [lindex $points 0] arrival]
    set launch_arrival "-"
  } else {
    # the launch edge as the JSON arrivals hold it: 0, or the edge where they include it
    set offset [expr {[dict get $worst data_arrival_time] - [dict get [lindex $points end] arrival]}]
    set launch_time [dict get $launch_clock arrival]
    set launch_latency [expr {[ps [expr {$launch_time + $offset}]] - $launch_edge}]
    set launch_arrival [format %.1f $launch_latency]
  }
  set capture_arrival "-"
  if {$capture_clock ne ""} {
    set capture_arrival [format %.1f [ps [dict get $capture_clock arrival]]]
    if {$launch_clock ne "" && !$latency_ignored} {
      append capture_arrival [format " (skew %+.1f)" [expr {$capture_arrival - $launch_latency}]]
    }
  }

  # increments, each cell arc at its output pin and each wire at the pin that it reaches
  set steps {}
  set cells 0
  set previous ""
  foreach point $points {
    set time [dict get $point arrival]
    if {$previous eq ""} {
      set increment [expr {$time - $launch_time}]
      if {[dict get $point instance] eq ""} {
        set what "input"
      } else {
        set what "clock to output"
        incr cells
      }
    } elseif {[dict get $point instance] eq [dict get $previous instance]} {
      set increment [expr {$time - [dict get $previous arrival]}]
      set what "cell"
      if {[dict exists $point capacitance]} {
        append what [format ", %.1f fF, slew %.0f" [expr {[dict get $point capacitance] * 1e15}] [ps [dict get $point slew]]]
      }
      incr cells
    } else {
      set increment [expr {$time - [dict get $previous arrival]}]
      set what [format "wire %.0f um from %s" [microns $point $previous] [dict get $previous pin]]
    }
    if {[dict get $point cell] ne "" && [dict get $point instance] ne ""} {
      set what "[dict get $point cell], $what"
    }
    lappend steps [list [ps $increment] [dict get $point pin] $what]
    set previous $point
  }

  puts $report [format "%s %s: slack %+.1f, %s (%s)" $clock $check $slack $type [dict get $worst path_group]]
  puts $report [format "  from %s, %s, clock %s" [dict get [lindex $points 0] pin] \
    [value $worst source_clock "no clock"] $launch_arrival]
  puts $report [format "  to   %s, %s, clock %s" [dict get [lindex $points end] pin] \
    [value $worst target_clock "no clock"] $capture_arrival]
  set line [format "  data %.1f through %d %s, arrival %.1f, required %.1f, edges %.0f and %s, uncertainty %.1f, crpr %.1f, margin %.1f" \
    [ps [expr {[dict get [lindex $points end] arrival] - $launch_time}]] $cells [expr {$cells == 1 ? "cell" : "cells"}] \
    [ps [dict get $worst data_arrival_time]] [ps [dict get $worst required_time]] $launch_edge $capture_edge $uncertainty \
    [ps [dict get $worst crpr]] [expr {abs([ps [dict get $worst margin]]) < 0.05 ? 0.0 : [ps [dict get $worst margin]]}]]
  if {$latency_ignored} {
    append line [format ", max delay %.0f, clock latency ignored" [ps [dict get $worst path_delay]]]
  }
  puts $report $line
  foreach step [lrange [lsort -real -decreasing -index 0 $steps] 0 4] {
    puts $report [format "  %7.1f  %s  %s" {*}$step]
  }
  puts [format "%s %s %s: slack %+.1f ps" $mode $corner_name $clock $slack]
}
close $report

if {$failures > 0} {
  puts "worst paths: $failures clocks without a readable path"
  exit 1
}
