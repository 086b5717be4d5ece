# Timing of one mode at one corner on a routed database with its extracted parasitics, as
# sign-off reads it: the mode's constraints alone, clocks propagated, the SPEF last; in shift
# mode with scan_en's case value on the scan flops' SE pins, which also times the flops behind
# the steering unit's clock gates.
source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(HOLD_MODE)
close [open $::env(RESULTS_DIR)/no_constraints.sdc w]
load_design $::env(HOLD_FROM).odb no_constraints.sdc
set ::clock_tree_built 1
source [file join [file dirname $::env(PROJECT_SDC_FILE)] $mode.sdc]
# In shift mode the scan flops behind the steering unit's clock gates are timed only with
# scan_en's case value on the flops' SE pins (flow/shift_case.tcl).
if {$mode eq "shift"} {
  source [file join [file dirname [file dirname $::env(PROJECT_SDC_FILE)]] flow shift_case.tcl]
  shift_case_on_scan_flops
}
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

# endpoints under the hold target, each with its worst path
set target $::env(HOLD_TARGET)
set corner [lindex $::env(CORNERS) 0]
set table [open $::env(HOLD_TABLE) w]
puts $table "mode\tcorner\tcheck\tslack\tendpoint\tstartpoint"
set paths [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
  puts $table [format "%s\t%s\thold\t%.2f\t%s\t%s" $mode $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}

# In func mode, input pins whose transition is over HOLD_SLEW_PICK, each with its net. The stage
# splits a net with a pin over its slew target: in run respin2 one net of 117 loads, estimated
# at 195 ps at global route, read up to 334 ps at FF against the 320 ps limit after extraction.
# Pins on clock nets are left to the tree.
if {$mode eq "func" && [info exists ::env(HOLD_SLEW_PICK)]} {
  set pick $::env(HOLD_SLEW_PICK)
  set slew_pins 0
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $pick} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    puts $table [format "%s\t%s\tslew\t%.2f\t%s\t%s" $mode $corner $slew [get_full_name $pin] [$net getName]]
    incr slew_pins
  }
  puts "hold timing: $mode $corner, $slew_pins input pins over $pick ps of transition"
}

# worst slack of each check
set worst_hold [sta::worst_slack_cmd min]
set worst_setup [sta::worst_slack_cmd max]
puts $table [format "%s\t%s\tworst_hold\t%.2f\t-\t-" $mode $corner [sta::time_sta_ui $worst_hold]]
puts $table [format "%s\t%s\tworst_setup\t%.2f\t-\t-" $mode $corner [sta::time_sta_ui $worst_setup]]
close $table
puts "hold timing: $mode $corner, [llength $paths] endpoints under $target ps,\
  hold [format %.2f [sta::time_sta_ui $worst_hold]] ps, setup [format %.2f [sta::time_sta_ui $worst_setup]] ps"
