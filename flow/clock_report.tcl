# Clock arrivals are the mean of the early and late arrival at each sink, as the port budgets
# take them. Run it with one corner loaded: with two, a divided clock takes the slow
# corner's delay up to its divider at the fast corner too.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CLOCK_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[info exists ::env(CLOCK_GUIDES)]} {
  read_guides $::env(CLOCK_GUIDES)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "$::env(CLOCK_STAGE), corner $::env(CORNERS), times in ps"

# sink arrivals by clock, registers and macro pins apart
set macro_masters [::clock_arrival::macros]
set arrivals [::clock_arrival::latencies $macro_masters]
set macro_arrivals {}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![string match *clk [get_property $pin lib_pin_name]]} {
        continue
      }
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict set macro_arrivals $clock $pin $corners
      }
    }
  }
}

proc ps {corners} {
  return [expr {[lindex [dict values $corners] 0] * 1e12}]
}

# insertion delay and skew per clock
set row "%-8s %8s %8s %8s %8s %8s %8s %8s"
puts $report ""
puts $report [format $row clock sinks min mean max skew macros skew_all]
set latency {}
set divider {}
foreach clock {clk_ln clk_h clk_q clk_dsa clk_dsb} {
  if {![dict exists $arrivals $clock]} {
    puts $report "$clock: no register reached"
    continue
  }
  set times {}
  dict for {pin corners} [dict get $arrivals $clock] {
    set time [ps $corners]
    # the divider hangs on the root net, unbalanced, and is reported apart
    if {[string match {u_clock_gen/u_divider_[hq]/u_flop} [sta::get_full_name [$pin instance]]]} {
      lappend divider [format "%s %.0f" [sta::get_full_name $pin] $time]
      continue
    }
    lappend times $time
    dict set latency [sta::get_full_name [$pin instance]] [list $clock $time]
  }
  set all $times
  set macro_count 0
  if {[dict exists $macro_arrivals $clock]} {
    dict for {pin corners} [dict get $macro_arrivals $clock] {
      lappend all [ps $corners]
      incr macro_count
    }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%-8s %8d %8.0f %8.0f %8.0f %8.0f %8d %8.0f" $clock [llength $times] $low $mean \
    $high [expr {$high - $low}] $macro_count \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

# macro clock pins and divider
puts $report ""
foreach line $divider {
  puts $report "divider $line"
}
dict for {clock pins} $macro_arrivals {
  dict for {pin corners} $pins {
    puts $report [format "macro %-60s %-8s %8.0f" [sta::get_full_name $pin] $clock [ps $corners]]
  }
}

# Skew at each crossing is the capturing register's arrival less the launching one's, for
# every register pair joined by a timed path between two of the three related clocks.
puts $report ""
puts $report [format "%-14s %8s %8s %8s  %s" crossing pairs min max worst_pair]
foreach {from to} {clk_ln clk_h clk_h clk_ln clk_h clk_q clk_q clk_h clk_ln clk_q clk_q clk_ln} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set pairs 0
  set low ""
  set high ""
  set worst ""
  foreach path $paths {
    set endpoint [$path pin]
    set capture [sta::get_full_name [$endpoint instance]]
    if {![dict exists $latency $capture]} {
      continue
    }
    set capture_time [lindex [dict get $latency $capture] 1]
    foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs timing] {
      if {[catch {sta::get_full_name [$start instance]} launch] || ![dict exists $latency $launch]} {
        continue
      }
      lassign [dict get $latency $launch] clock launch_time
      if {$clock ne $from} {
        continue
      }
      set skew [expr {$capture_time - $launch_time}]
      incr pairs
      if {$low eq "" || $skew < $low} {
        set low $skew
      }
      if {$high eq "" || $skew > $high} {
        set high $skew
      }
      if {$worst eq "" || abs($skew) > [lindex $worst 0]} {
        set worst [list [expr {abs($skew)}] $launch $capture]
      }
    }
  }
  if {$pairs == 0} {
    puts $report [format "%-14s %8d" $from>$to 0]
  } else {
    puts $report [format "%-14s %8d %8.0f %8.0f  %s -> %s" $from>$to $pairs $low $high \
      [lindex $worst 1] [lindex $worst 2]]
  }
}

# worst setup and hold slack by capturing clock
puts $report ""
puts $report [format "%-8s %10s %10s %10s" clock setup_wns setup_tns hold_wns]
foreach clock {clk_ln clk_h clk_q st_clk clk_dsa clk_dsb} {
  set setup ""
  set hold ""
  set total 0.0
  foreach path [find_timing_paths -to [get_clocks $clock] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [$path slack]}]
  }
  foreach path [find_timing_paths -to [get_clocks $clock] -path_delay max] {
    set setup [$path slack]
  }
  foreach path [find_timing_paths -to [get_clocks $clock] -path_delay min] {
    set hold [$path slack]
  }
  puts $report [format "%-8s %10s %10s %10s" $clock \
    [expr {$setup eq "" ? "-" : [format %.0f [sta::time_sta_ui $setup]]}] \
    [format %.0f [sta::time_sta_ui $total]] \
    [expr {$hold eq "" ? "-" : [format %.0f [sta::time_sta_ui $hold]]}]]
}
close $report
