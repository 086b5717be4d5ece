# Setup and hold of every scan flop's SI pin and of the scan ports in shift mode, one corner a
# session, on the extracted layout. SCAN_HOLD_CASE=flops times with shift_case_on_scan_flops
# (flow/shift_case.tcl); SCAN_HOLD_CASE=sdc times with the SDC as written, which leaves the
# registers behind the steering unit's clock gates untimed and must fail here.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "scan hold: load one corner, not $::env(CORNERS)"
}
set corner [dict get {slow SS typical TT fast FF} $::env(CORNERS)]
set limit $::env(SCAN_HOLD_LIMIT_PS)
set root [file dirname [file dirname [file normalize [info script]]]]
read_db $::env(SCAN_HOLD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $root/constraints/shift.sdc
if {$::env(SCAN_HOLD_CASE) eq "flops"} {
  source $root/flow/shift_case.tcl
  shift_case_on_scan_flops
} elseif {$::env(SCAN_HOLD_CASE) ne "sdc"} {
  error "scan hold: SCAN_HOLD_CASE is flops or sdc, not $::env(SCAN_HOLD_CASE)"
}
set_propagated_clock [all_clocks]
read_spef $::env(SCAN_HOLD_SPEF)

# slack comes in the libraries' unit, ps
proc ps {value} {
  return [format %.2f $value]
}
proc untimed {slack} {
  return [expr {$slack eq "" || $slack eq "INF" || $slack > 1e20}]
}

set failed 0
set pins {}
foreach cell [get_cells -hierarchical *] {
  if {[string match SDF* [get_property $cell ref_name]] && ![string match spare_* [get_full_name $cell]]} {
    lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
  }
}
if {[llength $pins] == 0} {
  error "scan hold: no scan flop in $::env(SCAN_HOLD_ODB)"
}
set open {}
set worst_hold 1e30
set worst_setup 1e30
foreach pin $pins {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {[untimed $hold] || [untimed $setup]} {
    lappend open [get_full_name $pin]
    continue
  }
  if {$hold < $worst_hold} {
    set worst_hold $hold
    set hold_pin [get_full_name $pin]
  }
  if {$setup < $worst_setup} {
    set worst_setup $setup
  }
}
puts "scan hold $corner: [llength $pins] scan flop SI pins, [llength $open] untimed"
foreach pin $open {
  puts "untimed $pin"
}
if {[llength $open]} {
  incr failed
  puts "FAIL  $corner: [llength $open] scan inputs untimed in shift, first [lindex $open 0]"
}
if {$worst_hold < 1e29} {
  set line "$corner: worst SI hold [ps $worst_hold] ps at $hold_pin, worst SI setup [ps $worst_setup] ps"
  if {[ps $worst_hold] < $limit || $worst_setup < 0} {
    incr failed
    puts "FAIL  $line (hold limit $limit ps, setup 0)"
  } else {
    puts "pass  $line"
  }
}

# each scan port has a timed path in both directions of the check
set ports_open {}
foreach port [get_ports {scan_in[*]}] {
  foreach delay {min max} {
    if {[llength [find_timing_paths -from $port -path_delay $delay]] == 0} {
      lappend ports_open "[get_full_name $port] ($delay)"
    }
  }
}
foreach port [get_ports {scan_out[*]}] {
  foreach delay {min max} {
    if {[llength [find_timing_paths -to $port -path_delay $delay]] == 0} {
      lappend ports_open "[get_full_name $port] ($delay)"
    }
  }
}
if {[llength $ports_open]} {
  incr failed
  puts "FAIL  $corner: [llength $ports_open] scan port checks without a path: [join $ports_open {, }]"
} else {
  puts "pass  $corner: every scan_in and scan_out port timed, setup and hold"
}
report_worst_slack -min
puts "scan hold $corner: [expr {$failed ? "FAIL" : "pass"}]"
exit [expr {$failed ? 1 : 0}]
