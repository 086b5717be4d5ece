source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_EN_ODB)
if {[info exists ::env(SCAN_EN_CASE)] && $::env(SCAN_EN_CASE) ne ""} {
  source $::env(SCAN_EN_CASE)
}
set block [ord::get_db_block]
set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# shift constraints, with scan_en driven by the tester like every other input: 4 ns after
# test_clk at most. The shift constraints hold scan_en at 1, so that sign-off never times it.
read_sdc [file join [file dirname $::env(SDC_FILE)] shift.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SCAN_EN_SPEF)] && $::env(SCAN_EN_SPEF) ne ""} {
  # a SPEF that misses pins of the database leaves those nets ideal, which hides the tree
  utl::teeStringBegin
  read_spef $::env(SCAN_EN_SPEF)
  set spef_warnings [regexp -all -line {^\[WARNING STA-} [utl::teeStringEnd]]
  set parasitics "parasitics from [file tail $::env(SCAN_EN_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
  set spef_warnings 0
}
if {[info exists ::env(SCAN_EN_PROPAGATED)] && $::env(SCAN_EN_PROPAGATED)} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set clocks "propagated clocks"
} else {
  set clocks "ideal clocks"
}
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival test_clk] -max 4000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival test_clk] -min 0 [get_ports scan_en]
puts "scan_en on [file tail $::env(SCAN_EN_ODB)]: slow corner, shift mode, $parasitics, $clocks"
check {$spef_warnings == 0} "$spef_warnings warnings of unknown nets or pins in the parasitics"

# the tree of a port: every load that it reaches, directly or through buffers, at its depth,
# with the buffers and nets on its way
proc trace {port} {
  set nets {}
  set buffers {}
  set sinks {}
  set queue [list [list [$port getNet] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    lassign $current net depth
    lappend nets $net
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      } else {
        lappend sinks [list $term $depth]
      }
    }
  }
  return [list $nets $buffers $sinks]
}

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "FAIL  no scan_en net"
  exit 1
}
lassign [trace $port] tree_nets tree_buffers sinks

# scan flops whose SE pin the tree misses
set enables {}
set others {}
foreach sink $sinks {
  set term [lindex $sink 0]
  if {[string match SDFH* [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq "SE"} {
    lappend enables $sink
  } else {
    lappend others $sink
  }
}
# The spare flops' SE pins are tied low with their other inputs, so they are no scan flops.
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr flops
  }
}
puts [format "tree: %d buffers, %d nets, %d loads, %d of them SE pins, %d scan flops" \
  [llength $tree_buffers] [llength $tree_nets] [llength $sinks] [llength $enables] $flops]
if {[llength $enables] == 0} {
  puts "FAIL  scan_en reaches no SE pin"
  exit 1
}

# depth, slew, arrival and slack at the SE pins
set depths [lmap sink $enables {lindex $sink 1}]
set arrivals {}
set early_arrivals {}
set setup {}
set hold {}
set unread 0
foreach sink $enables {
  set term [lindex $sink 0]
  set pin [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set early [get_property $pin arrival_min_rise]
  set early_fall [get_property $pin arrival_min_fall]
  set max_slack [get_property $pin slack_max]
  set min_slack [get_property $pin slack_min]
  if {![string is double -strict $arrival] || ![string is double -strict $max_slack]
      || abs($arrival) > 1e9 || abs($max_slack) > 1e9 || abs($min_slack) > 1e9} {
    incr unread
    continue
  }
  lappend arrivals [expr {max($arrival, $fall)}]
  lappend early_arrivals [expr {min($early, $early_fall)}]
  lappend setup $max_slack
  lappend hold $min_slack
}
if {$unread > 0 || [llength $arrivals] == 0} {
  puts "FAIL  no timing read at $unread of [llength $enables] SE pins"
  exit 1
}

# worst slew over every pin of the tree, against the limit of the design's worst slew check
set worst_slew 0.0
set worst_pin ""
foreach net $tree_nets {
  foreach term [$net getITerms] {
    set pin [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
set limit [sta::max_slew_check_limit]

set min_depth [tcl::mathfunc::min {*}$depths]
set max_depth [tcl::mathfunc::max {*}$depths]
set first [tcl::mathfunc::min {*}$arrivals]
set last [tcl::mathfunc::max {*}$arrivals]
puts [format "depth: %d to %d buffers from the port to an SE pin" $min_depth $max_depth]
puts [format "worst transition: %.1f ps at %s (limit %.0f ps)" $worst_slew $worst_pin $limit]
puts [format "late arrival at SE pins: %.1f to %.1f ps, spread %.1f ps" $first $last [expr {$last - $first}]]
puts [format "early arrival at SE pins: %.1f to %.1f ps" [tcl::mathfunc::min {*}$early_arrivals] \
  [tcl::mathfunc::max {*}$early_arrivals]]
puts [format "worst slack at SE pins: setup %.1f ps, hold %.1f ps" \
  [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
check {[llength $enables] == $flops} "scan_en reaches every scan flop ([llength $enables] of $flops)"
check {$min_depth == $max_depth && $max_depth > 0} "every SE pin lies at the same buffer depth"
check {$worst_slew <= 0.5 * $limit} "tree transition within half the limit"
check {[tcl::mathfunc::min {*}$setup] >= 0 && [tcl::mathfunc::min {*}$hold] >= 0} "setup and hold met at SE pins"

# other loads, such as the clock gates' test enables
if {[llength $others] > 0} {
  set other_depths [lmap sink $others {lindex $sink 1}]
  puts [format "other loads: %d at depth %d to %d" [llength $others] \
    [tcl::mathfunc::min {*}$other_depths] [tcl::mathfunc::max {*}$other_depths]]
}

# test_mode stays constant in both modes, so its buffers are only counted
set port [$block findBTerm test_mode]
if {$port ne "NULL" && [$port getNet] ne "NULL"} {
  lassign [trace $port] nets buffers loads
  set depths [lmap load $loads {lindex $load 1}]
  puts [format "test_mode: %d buffers, %d loads at depth %d to %d" [llength $buffers] [llength $loads] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}

if {$failures > 0} {
  puts "scan_en report: $failures checks failed"
  exit 1
}
puts "scan_en report: every check passed"
