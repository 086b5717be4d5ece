# Each repair runs in a session with one corner loaded. With both corners loaded, the divided
# clocks mix the corners' latency up to the divider, and hold repair started from 3,880
# endpoints at -186 ps and stood at -165 ps after 570 iterations; with the fast corner alone
# it found 2,398 at -110 ps and closed them.
source $::env(SCRIPTS_DIR)/load.tcl
# A session in shift mode (REPAIR_MODE=shift) starts from no constraints and reads the shift
# constraints alone, so that no functional clock or port budget stays behind.
set repair_mode [expr {[info exists ::env(REPAIR_MODE)] ? $::env(REPAIR_MODE) : "func"}]
if {$repair_mode eq "func"} {
  load_design $::env(REPAIR_FROM).odb 4_cts.sdc
  set repair_sdc $::env(PROJECT_SDC_FILE)
} else {
  close [open $::env(RESULTS_DIR)/no_constraints.sdc w]
  load_design $::env(REPAIR_FROM).odb no_constraints.sdc
  set repair_sdc [file join [file dirname $::env(PROJECT_SDC_FILE)] $repair_mode.sdc]
}
set_dont_use $::env(DONT_USE_CELLS)

# port budgets from the built tree
set ::clock_tree_built 1
source $repair_sdc
# Shift-mode sessions repair the tester inputs' hold against an earliest arrival 60 ps before
# the signed-off minimum of 0. In run signoff5 the byte-clock registers moved 43 ps later
# against the reference register between global routing and the extracted layout, and an input
# left at +10.5 ps missed by 33. This tightens the repair only; the signed-off SDC is unchanged.
if {$repair_mode eq "shift"} {
  set_input_delay {*}[at_mean_arrival test_clk] -min -60 $tester_inputs
  # the scan flops behind the steering unit's clock gates are timed only with scan_en's case
  # value on the flops' SE pins (flow/shift_case.tcl)
  source [file join [file dirname [file dirname $::env(PROJECT_SDC_FILE)]] flow shift_case.tcl]
  shift_case_on_scan_flops
}
puts "repair $::env(REPAIR_CHECK) in $repair_mode mode"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The flow repairs slew and capacitance at placement alone, and a heavy net read 321 ps against
# 320 at the fast corner after routing, so each session repairs them first with a margin.
if {$repair_mode eq "func"} {
  repair_design -slew_margin 5 -cap_margin 5
}
repair_timing_helper -$::env(REPAIR_CHECK)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/$::env(REPAIR_TO).odb
