# change 1: hold repair of the new paths, one corner and mode a session, as the release's
# repair after global routing
source $::env(SCRIPTS_DIR)/load.tcl
set repair_mode [expr {[info exists ::env(REPAIR_MODE)] ? $::env(REPAIR_MODE) : "func"}]
if {$repair_mode eq "func"} {
  load_design $::env(ECO_FROM).odb eco1_0_release.sdc
  set repair_sdc $::env(PROJECT_SDC_FILE)
} else {
  close [open $::env(RESULTS_DIR)/no_constraints.sdc w]
  load_design $::env(ECO_FROM).odb no_constraints.sdc
  set repair_sdc [file join [file dirname $::env(PROJECT_SDC_FILE)] $repair_mode.sdc]
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $repair_sdc
if {$repair_mode eq "shift"} {
  set_input_delay {*}[at_mean_arrival test_clk] -min -60 $tester_inputs
}
puts "eco repair hold in $repair_mode mode"
set_propagated_clock [all_clocks]
# Wires are estimated from the database's guides, as in the release's repair. The router is not
# started: ending its incremental mode after an estimate saved every net's route again, finer
# (3.7 million guides became 6.7 million in one session, and the database grew to 3.5 GB in five).
# The nets of new repair buffers are routed globally in the routing stage.
estimate_parasitics -global_routing

# Only the new cells' nets may take repair buffers: every other net and cell of the release
# is left as it is.
set released [dict create]
set file [open $::env(RESULTS_DIR)/eco1_released.txt]
while {[gets $file name] >= 0} {
  dict set released $name 1
}
close $file
set held {}
set free_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    if {![dict exists $released [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {$touched} {
    incr free_nets
  } else {
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    lappend held $inst
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
puts "eco: $free_nets nets open to repair"

repair_timing_helper -hold
foreach object $held {
  $object setDoNotTouch 0
}

foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    set status([$inst getName]) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus $status([$inst getName])
  }
}
check_placement -verbose

report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
