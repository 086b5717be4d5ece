# global routing of the nets without wires or guides, ahead of the held route
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HELD_FROM).odb $::env(HELD_SDC)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Each such net is marked changed in the router's incremental mode, by taking a pin off and
# putting it back, and is routed globally.
global_route -start_incremental
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"
      || [llength [$net getGuides]] > 0 || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  incr unrouted
}
global_route -end_incremental
puts "held route: $unrouted nets routed globally"

orfs_write_db $::env(RESULTS_DIR)/$::env(HELD_TO).odb
