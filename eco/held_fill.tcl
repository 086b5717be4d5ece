# fill around the new cells, as the flow's fill step
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HELD_FROM).odb $::env(HELD_SDC)
if {![design_is_routed]} {
  error "held route: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/$::env(HELD_TO).odb
