# Clock arrivals are the mean of the early and late arrival at each sink, as the port budgets
# take them. Run it with one corner loaded: with two, a divided clock takes the slow
# corner's delay up to its divider at the fast corner too.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "clock report: load one corner, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
set corner_name [dict get {slow SS typical TT fast FF} $corner]
read_db $::env(RESULTS_DIR)/$::env(CLOCK_STAGE).odb

set mode func
if {[info exists ::env(CLOCK_MODE)]} {
  set mode $::env(CLOCK_MODE)
}
if {$mode ni {func shift}} {
  error "clock report: no mode $mode"
}
set sdc [file dirname [file dirname [file normalize [info script]]]]/constraints/$mode.sdc

if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  source $::env(CLOCK_CASE)
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, and
# leaves the registers behind it without a clock in shift mode. The test enables are set
# to 0 for the measurement. The gate's delay from CLK to GCLK does not depend on them.
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {$mode eq "shift" && [llength $gates]} {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

# parasitics
# Guides or a SPEF that miss pins of this database, such as guides from a later run, leave
# those wires out and show the tree early, so every such warning fails the check.
utl::teeStringBegin
set spef $::env(RESULTS_DIR)/$::env(CLOCK_STAGE).spef
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef $::env(CLOCK_SPEF)
}
if {[info exists ::env(CLOCK_SPEF)] || [file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} elseif {[info exists ::env(CLOCK_GUIDES)]} {
  read_guides $::env(CLOCK_GUIDES)
  estimate_parasitics -global_routing
  set parasitics "global route estimate ([file tail $::env(CLOCK_GUIDES)])"
} elseif {[string match {[34]_*} $::env(CLOCK_STAGE)]} {
  estimate_parasitics -placement
  set parasitics "placement estimate (no routing at this stage)"
} else {
  estimate_parasitics -global_routing
  set parasitics "global route estimate (the database's guides)"
}
set parasitics_warnings [regexp -all -line {^\[WARNING (EST-0026|STA-)} [utl::teeStringEnd]]

set report [open $::env(CLOCK_REPORT) w]
set root_pin [dict get {func clk_ln shift test_clk} $mode]
puts $report "clock tree of $::env(CLOCK_STAGE), $mode mode ([file tail $sdc]), $corner_name corner ($corner)"
puts $report "parasitics: $parasitics"
puts $report "arrival: mean of early and late clock arrival at each sink from the $root_pin pin, in ps"
puts $report "insertion: mean arrival over a domain's registers"
puts $report "skew: latest less earliest sink, macro clock pins included"
puts $report "crossing skew: capture less launch arrival for each pair of sinks that a timed path joins, a clock gate's enable captured at its clock pin"
if {$mode eq "shift"} {
  puts $report "clock gates: test enables held at 0 in this session, since OpenSTA clocks nothing behind a gate whose test enable is 1"
}
puts $report ""

set failures 0
proc note {line} {
  global report
  puts $line
  puts $report $line
}
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    note "pass  $message"
  } else {
    note "FAIL  $message"
    incr failures
  }
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Follows a clock from its mux output through buffers, inverters and clock gates to the
# register and macro clock pins that it reaches, and stops at the other clocks' muxes.
# Returns the sinks, every pin passed on the way and the clock pins of the clock gates.
proc walk_tree {root stops macro_masters} {
  set sinks {}
  set gates {}
  set passed [list $root]
  set drivers [list $root]
  set seen {}
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    set net [$driver net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_load] || [$pin is_top_level_port]} {
        continue
      }
      set instance [$pin instance]
      if {[get_full_name $instance] in $stops} {
        continue
      }
      lappend passed $pin
      set outputs {}
      foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend outputs $output
        }
      }
      if {[llength $outputs]} {
        lappend passed {*}$outputs
        lappend drivers {*}$outputs
        if {[string match ICG* [get_name [$instance cell]]]} {
          lappend gates $pin
        }
      } elseif {[get_property $pin is_register_clock] || [get_name [$instance cell]] in $macro_masters} {
        lappend sinks $pin
      } else {
        puts "clock reaches [get_full_name $pin], neither a sink nor a tree cell"
      }
    }
    $pins finish
  }
  return [list $sinks $passed $gates]
}

# sinks by domain
# In shift mode test_clk passes every mux, and a sink keeps the domain of the mux it hangs
# below, so that the former domains are measured apart.
set domains {clk_ln clk_h clk_q clk_dsa clk_dsb}
set muxes [dict create clk_ln u_clock_gen/u_root_mux/u_and_or clk_h u_clock_gen/u_h_mux/u_and_or \
  clk_q u_clock_gen/u_q_mux/u_and_or clk_dsa u_clock_gen/u_dsa_mux/u_and_or clk_dsb u_clock_gen/u_dsb_mux/u_and_or]
set macro_masters [::clock_arrival::macros]
set domain_of {}
set tree_pins {}
set sinks {}
set gates_below {}
foreach domain $domains {
  set mux [dict get $muxes $domain]
  set root [get_pins -quiet $mux/Y]
  if {$root eq ""} {
    error "clock report: no $mux"
  }
  lassign [walk_tree $root [dict values $muxes] $macro_masters] found passed gated
  foreach pin [get_pins -of_objects [get_cells $mux]] {
    if {[sta::is_clock $pin]} {
      lappend tree_pins $pin
    }
  }
  lappend tree_pins {*}$passed
  dict set sinks $domain {}
  foreach pin $found {
    set name [get_full_name $pin]
    dict set domain_of $name $domain
    dict lappend sinks $domain $pin
  }
  dict set gates_below $domain $gated
}

# arrivals
set clock_of {}
set arrival {}
dict for {clock pins} [::clock_arrival::latencies $macro_masters] {
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    dict set clock_of $name $clock
    dict set arrival $name [ps [dict get $corners $corner]]
  }
}
set registers_outside 0
dict for {name clock} $clock_of {
  if {![dict exists $domain_of $name]} {
    incr registers_outside
    puts "outside the clock trees: $name ($clock)"
  }
}
check {$parasitics_warnings == 0} "$parasitics_warnings warnings of missing routes or unknown pins in the parasitics"
check {$registers_outside == 0} "$registers_outside clocked registers outside the five clock trees"
set macros_outside 0
foreach master $macro_masters {
  foreach instance [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[sta::is_clock $pin] && ![dict exists $domain_of [get_full_name $pin]]} {
        incr macros_outside
        puts "outside the clock trees: [get_full_name $pin]"
      }
    }
  }
}
check {$macros_outside == 0} "$macros_outside macro clock pins outside the five clock trees"

set unclocked 0
set misplaced 0
set divider {}
set divider_lines {}
set macro_pins {}
foreach domain $domains {
  foreach pin [dict get $sinks $domain] {
    set name [get_full_name $pin]
    if {[get_name [[$pin instance] cell]] in $macro_masters} {
      set clocks [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict size $clocks] != 1} {
        incr unclocked
        puts "no single clock at $name"
        continue
      }
      dict set clock_of $name [lindex [dict keys $clocks] 0]
      dict set arrival $name [ps [dict get [lindex [dict values $clocks] 0] $corner]]
      lappend macro_pins $name
    }
    if {![dict exists $arrival $name]} {
      incr unclocked
      puts "no clock arrival at $name"
      continue
    }
    if {$mode eq "func" && [dict get $clock_of $name] ne $domain} {
      incr misplaced
      puts "$name hangs below the $domain mux but is clocked by [dict get $clock_of $name]"
    }
    if {$mode eq "shift" && [dict get $clock_of $name] ne "test_clk"} {
      incr misplaced
      puts "$name is clocked by [dict get $clock_of $name] in shift mode"
    }
  }
}

# clock gates
# A gate captures its enable at its clock pin, which the crossing pairs below take as a sink.
# It takes no part in the insertion delay or the skew of its domain.
set gate_pins {}
foreach domain $domains {
  foreach pin [dict get $gates_below $domain] {
    set name [get_full_name $pin]
    set clocks [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict size $clocks] != 1} {
      incr unclocked
      puts "no single clock at $name"
      continue
    }
    set clock [lindex [dict keys $clocks] 0]
    if {($mode eq "func" && $clock ne $domain) || ($mode eq "shift" && $clock ne "test_clk")} {
      incr misplaced
      puts "$name below the $domain mux is clocked by $clock"
    }
    dict set domain_of $name $domain
    dict set clock_of $name $clock
    dict set arrival $name [ps [dict get [lindex [dict values $clocks] 0] $corner]]
    lappend gate_pins $name
  }
}
check {$unclocked == 0} "$unclocked clock tree sinks and clock gates without a clock arrival"
check {$misplaced == 0} "$misplaced sinks clocked other than by their tree's clock"

# insertion delay and skew per domain
# The divider hangs on the root net, unbalanced, and is reported apart. Older databases
# name its registers after their signals.
set insertion_limits {clk_ln 350 clk_h 420 clk_q 420}
set skew_limit 80
set row "%-8s %6s %6s %8s %8s %8s %8s %8s %8s"
set table [list [format $row domain sinks macros earliest mean latest skew regs_skew limit]]
foreach domain $domains {
  set registers {}
  set all {}
  foreach pin [dict get $sinks $domain] {
    set name [get_full_name $pin]
    if {![dict exists $arrival $name]} {
      continue
    }
    set time [dict get $arrival $name]
    set instance [get_full_name [$pin instance]]
    if {[string match {u_clock_gen/u_divider_[hq]/u_flop} $instance] \
        || [string match {u_clock_gen/divider_[hq]$*} $instance]} {
      lappend divider $name
      lappend divider_lines [format "divider %-50s %8.0f" $name $time]
      continue
    }
    lappend all [list $time $name]
    if {$name ni $macro_pins} {
      lappend registers $time
    }
  }
  if {[llength $registers] == 0} {
    check 0 "$domain reaches no register"
    continue
  }
  set all [lsort -real -index 0 $all]
  lassign [lindex $all 0] earliest earliest_pin
  lassign [lindex $all end] latest latest_pin
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set skew [expr {$latest - $earliest}]
  set register_skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
  set limit "-"
  if {[dict exists $insertion_limits $domain]} {
    set limit [dict get $insertion_limits $domain]
  }
  lappend table [format "%-8s %6d %6d %8.0f %8.0f %8.0f %8.0f %8.0f %8s" $domain [llength $all] \
    [expr {[llength $all] - [llength $registers]}] $earliest $mean $latest $skew $register_skew $limit]
  set insertion [format "%s insertion %.0f ps from the %s pin, mean of %d registers (latest sink %.0f ps), limit %s" \
    $domain $mean $root_pin [llength $registers] $latest $limit]
  if {$limit ne "-" && $mode eq "func"} {
    check {$mean <= $limit} $insertion
  } elseif {$limit ne "-"} {
    note "figure $insertion, [expr {$mean <= $limit ? "within" : "over"}] and not judged in shift mode"
  }
  check {$skew <= $skew_limit} [format "%s skew %.0f ps with %d macro clock pins (%.0f ps registers alone), limit %d; earliest %s, latest %s" \
    $domain $skew [expr {[llength $all] - [llength $registers]}] $register_skew $skew_limit $earliest_pin $latest_pin]
}
check {[llength $divider] == 2} "[llength $divider] divider registers on the clk_ln root"
puts $report ""
puts $report [join $table "\n"]
puts $report ""
puts $report [join $divider_lines "\n"]

# crossing pairs
# Skew at a crossing is the capturing sink's arrival less the launching one's, for every
# pair of sinks that a timed path joins between two of clk_ln, clk_h and clk_q. A clock
# gate's enable counts as captured at the gate. Divider registers count as clk_ln launches.
# In shift mode the pairs join former domains, and a gate's enable, which its test enable
# overrides there, is left out. Every timed endpoint is taken, and a launch
# or capture that is neither a sink nor a gate of the five trees fails the check, so that
# no crossing goes unmeasured. Output ends are left out: their reference pin is a register's,
# and they capture nothing.
set related {clk_ln clk_h clk_q}
foreach name $divider {
  dict set domain_of $name clk_ln
}
set gate_set {}
foreach name $gate_pins {
  dict set gate_set $name 1
}
set pairs {}
set endpoints 0
set unmeasured 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
  set clock_path [$path target_clk_path]
  set endpoint [get_full_name [$path pin]]
  if {[$path is_output_delay] || ([$path is_path_delay] && $clock_path eq "NULL")} {
    continue
  }
  if {$clock_path eq "NULL"} {
    incr unmeasured
    puts "unmeasured capture: $endpoint without a clock path"
    continue
  }
  set capture [get_full_name [$clock_path pin]]
  if {![dict exists $domain_of $capture] || ![dict exists $arrival $capture]} {
    incr unmeasured
    puts "unmeasured capture: $endpoint at $capture"
    continue
  }
  set to [dict get $domain_of $capture]
  if {$to ni $related || ($mode eq "shift" && [dict exists $gate_set $capture])} {
    continue
  }
  incr endpoints
  foreach start [get_fanin -to [$path pin] -startpoints_only -flat -trace_arcs enabled] {
    if {[$start is_top_level_port]} {
      continue
    }
    set launch [get_full_name $start]
    if {![dict exists $domain_of $launch] || ![dict exists $arrival $launch]} {
      incr unmeasured
      puts "unmeasured launch: $launch to $endpoint"
      continue
    }
    set from [dict get $domain_of $launch]
    if {$from eq $to || $from ni $related} {
      continue
    }
    dict set pairs $from>$to [list $launch $capture] \
      [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
  }
}
check {$unmeasured == 0} "$endpoints timed endpoints in clk_ln, clk_h and clk_q, with [llength $gate_pins] clock gates as sinks; $unmeasured launches or captures outside the trees"

# registers and clock gates that capture are reported and judged apart
set crossing_count 0
set row "%-14s %-9s %7s %7s %7s  %s"
set table [list "$mode mode, $corner_name corner, $::env(CLOCK_STAGE), parasitics: $parasitics" \
  [format $row crossing capture pairs min max "worst pair (launch -> capture)"]]
foreach from $related {
  foreach to $related {
    if {$from eq $to} {
      continue
    }
    set groups [dict create registers {} gates {}]
    if {[dict exists $pairs $from>$to]} {
      dict for {pair skew} [dict get $pairs $from>$to] {
        set kind [expr {[dict exists $gate_set [lindex $pair 1]] ? "gates" : "registers"}]
        dict lappend groups $kind [list $skew {*}$pair]
      }
    }
    foreach kind {registers gates} {
      set found [dict get $groups $kind]
      if {[llength $found] == 0} {
        if {$kind eq "registers"} {
          lappend table [format $row $from>$to $kind 0 - - -]
        }
        continue
      }
      set found [lsort -real -index 0 $found]
      set low [lindex $found 0 0]
      set high [lindex $found end 0]
      set worst [lindex $found [expr {abs($low) > abs($high) ? 0 : "end"}]]
      set count [llength $found]
      incr crossing_count $count
      lappend table [format "%-14s %-9s %7d %7.0f %7.0f  %s -> %s" $from>$to $kind $count $low $high \
        [lindex $worst 1] [lindex $worst 2]]
      set message [format "%s skew %.0f to %.0f ps over %d pairs into %s, limit %d; worst %s -> %s" \
        $from>$to $low $high $count $kind $skew_limit [lindex $worst 1] [lindex $worst 2]]

      # The limit binds the tree's sinks. A gate's clock pin sits a level above the registers
      # that it gates, so it is early by design, and its enable is held by the gating checks.
      if {$kind eq "registers"} {
        check {max(abs($low), abs($high)) <= $skew_limit} $message
      } else {
        note "figure $message, not judged: a clock gate is not a sink of the tree"
      }
    }
  }
}
if {$mode eq "func"} {
  check {$crossing_count > 0} "timed paths join the clk_ln, clk_h and clk_q domains"
} elseif {$crossing_count == 0} {
  note "no timed path joins two former domains in shift mode"
}
puts $report ""
puts $report [join [lrange $table 1 end] "\n"]
if {[info exists ::env(CLOCK_CROSSINGS)]} {
  set crossings [open $::env(CLOCK_CROSSINGS) w]
  puts $crossings [join $table "\n"]
  puts $crossings ""
  close $crossings
}

# clock pin slew
# It is judged only where the constraints limit the slew on clock paths.
set constraints [open $sdc]
set text [read $constraints]
close $constraints
set slew_limit ""
if {[regexp -line {^\s*set_max_transition\M.*-clock_path.*$} $text command]} {
  if {![regexp {\s([0-9.]+)(\s|$)} $command -> slew_limit]} {
    error "clock report: no value in '$command'"
  }
}
if {$slew_limit eq ""} {
  note "clock pin slew: [file tail $sdc] sets no transition limit on clock paths, so it is not judged"
} else {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [lsort -unique $tree_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  check {$over == 0} [format "clock pin slew at most %.0f ps (%s) over %d pins, %d over the limit of %s ps" \
    $worst $worst_pin [llength [lsort -unique $tree_pins]] $over $slew_limit]
}

# sink arrivals
puts $report ""
puts $report [format "%-8s %8s  %s" domain arrival sink]
foreach domain $domains {
  foreach pin [dict get $sinks $domain] {
    set name [get_full_name $pin]
    if {[dict exists $arrival $name]} {
      puts $report [format "%-8s %8.0f  %s" $domain [dict get $arrival $name] $name]
    }
  }
}

if {$failures > 0} {
  puts $report "\nclock check: $failures failed"
  close $report
  puts "clock check: $failures failed"
  exit 1
}
puts $report "\nclock check: all passed"
close $report
puts "clock check: all passed"
