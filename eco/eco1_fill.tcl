# change 1: fill around the new cells, as the release's fill step
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM).odb eco1_0_release.sdc
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
